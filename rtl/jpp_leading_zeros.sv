// Leading zero count as a binary tree of blocks
module jpp_leading_zeros #(
  parameter int WIDTH = 64,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count,
  output logic                  zero
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] padded;

  assign padded = PADDED'(value) << (PADDED - WIDTH);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int BLOCKS = PADDED >> level;

    logic [BLOCKS-1:0] block_zero;
    logic [LEVELS-1:0] block_count [BLOCKS];

    if (level == 0) begin : g_bits
      for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        assign block_zero[b] = ~padded[b];
        assign block_count[b] = '0;
      end
    end else begin : g_merge
      for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        logic high_zero;
        logic [LEVELS-1:0] high_count;
        logic [LEVELS-1:0] low_count;

        assign high_zero = g_level[level-1].block_zero[2*b+1];
        assign high_count = g_level[level-1].block_count[2*b+1];
        assign low_count = g_level[level-1].block_count[2*b];

        assign block_zero[b] = high_zero & g_level[level-1].block_zero[2*b];
        assign block_count[b] = high_zero ? low_count | (LEVELS'(1) << (level - 1)) : high_count;
      end
    end
  end

  assign count = COUNT_BITS'(g_level[LEVELS].block_count[0]);
  assign zero = g_level[LEVELS].block_zero[0];

endmodule
