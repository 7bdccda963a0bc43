# Base revision: predicted jerk not built

[frozen]
start = "build/release_1_3/tree/build/base/layout/3_grid.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 2.0 is laid out in release 1.3's outline, pins, pin order and upper grid; the start is release 1.3's base floorplan, rebuilt from its commit by make release13-floorplan, and the project's frozen-design check holds the macros and supply wiring to it"
[[allow]]
what = "constant_output"
names = ["pred_data[416]", "pred_data[417]", "pred_data[418]", "pred_data[419]", "pred_data[420]", "pred_data[421]", "pred_data[422]", "pred_data[423]", "pred_data[424]", "pred_data[425]", "pred_data[426]", "pred_data[427]", "pred_data[428]", "pred_data[429]", "pred_data[430]", "pred_data[431]", "pred_data[432]", "pred_data[433]", "pred_data[434]", "pred_data[435]", "pred_data[436]", "pred_data[437]", "pred_data[438]", "pred_data[439]", "pred_data[440]", "pred_data[441]", "pred_data[442]", "pred_data[443]", "pred_data[444]", "pred_data[445]", "pred_data[446]", "pred_data[447]", "pred_data[448]", "pred_data[449]", "pred_data[450]", "pred_data[451]", "pred_data[452]", "pred_data[453]", "pred_data[454]", "pred_data[455]", "pred_data[456]", "pred_data[457]", "pred_data[458]", "pred_data[459]", "pred_data[460]", "pred_data[461]", "pred_data[462]", "pred_data[463]", "pred_data[464]", "pred_data[465]", "pred_data[466]", "pred_data[467]", "pred_data[468]", "pred_data[469]", "pred_data[470]", "pred_data[471]", "pred_data[472]", "pred_data[473]", "pred_data[474]", "pred_data[475]", "pred_data[476]", "pred_data[477]", "pred_data[478]", "pred_data[479]", "pred_data[480]", "pred_data[481]", "pred_data[482]", "pred_data[483]", "pred_data[484]", "pred_data[485]", "pred_data[486]", "pred_data[487]", "pred_data[488]", "pred_data[489]", "pred_data[490]", "pred_data[491]", "pred_data[492]", "pred_data[493]", "pred_data[494]", "pred_data[495]", "pred_data[496]", "pred_data[497]", "pred_data[498]", "pred_data[499]", "pred_data[500]", "pred_data[501]", "pred_data[502]", "pred_data[503]", "pred_data[504]", "pred_data[505]", "pred_data[506]", "pred_data[507]", "pred_data[508]", "pred_data[509]", "pred_data[510]", "pred_data[511]"]
reason = "pred_data[511:416] carry predicted jerk, driven low in the base revision"
