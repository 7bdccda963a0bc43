# Final revision: predicted jerk on pred_data[511:416], built in the base outline

[frozen]
start = "build/base/layout/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the final revision is laid out in the base revision's frozen outline, with the same ports and pins"
