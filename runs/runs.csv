run,date,revision,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,SLVT %,note
base_run1,2026-12-25,6bc4d45,route (finish stopped),-205.1,-1008.6,-24.1,0,0,,28.4,"figures at global route; finish stopped on IR drop of 5.20% (VDD) and 5.42% (VSS) under default activity at SS"
base_run2,2026-12-25,65d08c6,route,-60.3,-62.6,7.7,0,0,13362,28.0,"router's extraction; refill gate enable from the north pin to the gate at the root, -126.6 ps after the tree; sign-off on it: setup -77.6 ps there, hold met, IR 0.29% on the workload"
base_run3,2026-12-25,65d08c6,route,0.8,0,6.5,0,0,13364,,"refill gate placed under refill_valid, +4.1 ps after the tree"
base_run4,2026-12-25,65d08c6,final,0.8,0,6.5,0,0,13404,,"finish reads the SPEF at every corner and judges IR at TT on the workload (0.31%); sign-off on it: setup -10.5 ps on port paths, 61 ports without a buffer, port skew 84 ps at SS"
base_run5,2026-12-25,65d08c6,route (finish stopped),11.4,0,5.6,0,0,13345,35.1,"budgets read again after estimates, 10 ps setup margin at route; finish stopped on the SLVT share"
base_run6,2026-12-25,65d08c6,route (finish stopped),-7.2,-37.5,6.4,0,0,12928,27.3,"SLVT barred for the whole route stage; finish stopped on 3 ports whose buffers repair had removed"
base_run8,2026-12-25,65d08c6,final,12.0,0,6.3,0,0,13131,28.7,"port buffers held, SLVT free again on extracted wires; IR 0.29%; 44 port registers over the port skew window at SS; input to the full sign-off"
base_signoff_1,2026-12-25,65d08c6,sign-off,19.0,0,5.2,0,0,12997,28.7,"whole sign-off on base_run8: 26 passed; failed structure (28 unread inputs), clocks (port skew 62.9 ps at SS) and record (no row yet); IR 0.27%"
base_signoff_2,2026-12-25,65d08c6,sign-off,19.0,0,5.2,0,0,12997,28.6,"second whole sign-off with --record: OPEN, 27 passed; only port skew of the store control registers open (62.9 ps at SS)"
