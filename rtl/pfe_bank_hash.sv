// -----------------------------------------------------------------------------
// pfe_bank_hash.sv  Bank and slice hash of one line
// -----------------------------------------------------------------------------

module pfe_bank_hash
  import pfe_pkg::*;
(
  input  logic              clk,
  input  logic              enable,
  input  logic [LINE_W-1:0] line,
  output logic [BANK_W-1:0] bank,
  output logic [SLICE_W-1:0] slice
);

  localparam int GROUPS     = 3;
  localparam int GROUP_BITS = (LINE_W + GROUPS - 1) / GROUPS;

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  // The bank is (a + (a >> 3) + 5 * (a >> 5) + 5 * (a >> 6) + (a >> 7) + (a >> 11) +
  // (a >> 15) + (a >> 19) + (a >> 23)) mod 6 of the line address a. The low
  // terms deal sequential lines evenly to the six banks over any run that is
  // in flight at once, and the terms every four bits above them spread rows
  // at pitches of multiples of three lines, up to large powers of two.
  //
  // Since 2 is -1 mod 3, the sum is, mod 3, a weight of 0, 1 or 2 for each
  // address bit, and mod 2 the parity of the bits at the shifts of the odd
  // weights. The masks hold those weights.
  localparam logic [LINE_W-1:0] PLUS_BITS   = 41'h155_5528_5285;
  localparam logic [LINE_W-1:0] MINUS_BITS  = 41'h0AA_AAD0_2D22;
  localparam logic [LINE_W-1:0] PARITY_BITS = 41'h000_0888_8E9;

  // weighted bit count mod 3, in three groups
  logic [1:0] group_residue [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_residue[g] = 2'd0;
      for (int i = g * GROUP_BITS; i < (g + 1) * GROUP_BITS; i++) begin
        if (i < LINE_W) begin
          if (PLUS_BITS[i] && line[i]) begin
            group_residue[g] = add_mod3(group_residue[g], 2'd1);
          end
          if (MINUS_BITS[i] && line[i]) begin
            group_residue[g] = add_mod3(group_residue[g], 2'd2);
          end
        end
      end
    end
  end

  // sum mod 2
  logic parity;

  assign parity = ^(line & PARITY_BITS);

  // slice fold
  logic [SLICE_W-1:0] slice_fold;

  assign slice_fold = line[5:0] ^ line[11:6] ^ line[17:12] ^ line[23:18] ^ line[29:24] ^ line[35:30] ^ {1'b0, line[40:36]};

  // first stage registers
  logic [1:0] residue_q [GROUPS];
  logic       parity_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int g = 0; g < GROUPS; g++) begin
        residue_q[g] <= group_residue[g];
      end
      parity_q <= parity;
      slice    <= slice_fold;
    end
  end

  // second stage: residue and bank
  logic [1:0] residue;

  assign residue = add_mod3(add_mod3(residue_q[0], residue_q[1]), residue_q[2]);

  // The bank is (3 * parity + 4 * residue) mod 6, the value that is congruent to the
  // parity mod 2 and to the residue mod 3.
  always_comb begin
    case ({parity_q, residue})
      3'b0_00: bank = 3'd0;
      3'b0_01: bank = 3'd4;
      3'b0_10: bank = 3'd2;
      3'b1_00: bank = 3'd3;
      3'b1_01: bank = 3'd1;
      3'b1_10: bank = 3'd5;
      default: bank = 3'd0;
    endcase
  end

endmodule
