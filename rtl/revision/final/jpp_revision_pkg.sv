package jpp_revision_pkg;

  localparam logic REVISION = 1'b1;
  localparam bit JERK = 1'b1;

endpackage
