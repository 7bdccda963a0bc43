package jpp_revision_pkg;

  localparam logic [3:0] REVISION = 4'd1;
  localparam bit JERK = 1'b1;

endpackage
