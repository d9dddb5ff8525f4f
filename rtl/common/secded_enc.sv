// Hamming SECDED encoder, data bits first, then check bits, overall parity on top.
module secded_enc #(
  parameter int DW      = 64,
  parameter bit OVERALL = 1'b1   // 0 leaves the overall parity bit zero, for the decoder's own use
) (
  input  logic [DW-1:0]                   data,
  output logic [kt_pkg::secded_cw(DW)-1:0] code
);

  localparam int P      = kt_pkg::secded_p(DW);
  localparam int GROUPS = (DW + 3) / 4;
  localparam int BLOCKS = (GROUPS + 3) / 4;

  // Data bits that feed check bit j. Bit P is the overall parity, taken from the data alone: a data bit
  // reaches it once directly and once through each check bit it feeds, so it counts when it feeds an even
  // number of them.
  function automatic logic [GROUPS*4-1:0] feeds(input int j);
    logic [GROUPS*4-1:0] mask;
    mask = '0;
    for (int i = 0; i < DW; i++)
      if (j == P) mask[i] = $countones(kt_pkg::secded_pos(i)) % 2 == 0;
      else        mask[i] = ((kt_pkg::secded_pos(i) >> j) & 1) == 1;
    return mask;
  endfunction

  logic [GROUPS*4-1:0] padded;
  logic [P:0]          check;

  assign padded = {{(GROUPS * 4 - DW){1'b0}}, data};

  // Each check bit is its own tree of kept four-input XORs, over groups of four data bits and then blocks of four
  // groups. Without the keeps, synthesis shares terms between check bits and chains the trees six LUTs deep.
  for (genvar j = 0; j <= P; j++) begin : g_check
    if (j < P || OVERALL) begin : g_tree
      localparam logic [GROUPS*4-1:0] MASK = feeds(j);
      (* keep *) logic [BLOCKS*4-1:0] group_xor;
      (* keep *) logic [BLOCKS-1:0]   block_xor;
      for (genvar g = 0; g < BLOCKS * 4; g++) begin : g_group
        if (g < GROUPS) begin : g_used
          assign group_xor[g] = ^(padded[4*g +: 4] & MASK[4*g +: 4]);
        end else begin : g_pad
          assign group_xor[g] = 1'b0;
        end
      end
      for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        assign block_xor[b] = ^group_xor[4*b +: 4];
      end
      assign check[j] = ^block_xor;
    end else begin : g_none
      assign check[j] = 1'b0;
    end
  end

  assign code = {check[P], check[P-1:0], data};

endmodule
