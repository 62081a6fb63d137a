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

  localparam int TERMS        = 9;
  localparam int DIGITS       = (LINE_W + 1) / 2;
  localparam int GROUPS       = 3;
  localparam int GROUP_DIGITS = (DIGITS + GROUPS - 1) / GROUPS;

  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [1:0] double_mod3(input logic [1:0] a);
    return (a == 2'd0) ? 2'd0 : 2'd3 - a;
  endfunction

  // The bank is (a + (a >> 3) + 5 * (a >> 5) + 5 * (a >> 6) + (a >> 7) + (a >> 11) +
  // (a >> 15) + (a >> 19) + (a >> 23)) mod 6 of the line address a. The low
  // terms deal sequential lines evenly to the six banks over any run that is
  // in flight at once, and the terms every four bits above them spread rows
  // at pitches of multiples of three lines, up to large powers of two. Terms
  // 2 and 3 weigh 2 mod 3 and 1 mod 2.
  logic [LINE_W-1:0] term [TERMS];

  assign term[0] = line;
  assign term[1] = line >> 3;
  assign term[2] = line >> 5;
  assign term[3] = line >> 6;
  assign term[4] = line >> 7;
  assign term[5] = line >> 11;
  assign term[6] = line >> 15;
  assign term[7] = line >> 19;
  assign term[8] = line >> 23;

  // each term mod 3 as a sum of base-4 digits, reduced in three groups
  logic [1:0] group_residue [TERMS][GROUPS];

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      logic [2*DIGITS-1:0] padded;
      padded = {{(2 * DIGITS - LINE_W){1'b0}}, term[t]};
      for (int g = 0; g < GROUPS; g++) begin
        group_residue[t][g] = 2'd0;
        for (int d = g * GROUP_DIGITS; d < (g + 1) * GROUP_DIGITS; d++) begin
          if (d < DIGITS) begin
            group_residue[t][g] = add_mod3(group_residue[t][g], (padded[2*d +: 2] == 2'd3) ? 2'd0 : padded[2*d +: 2]);
          end
        end
      end
    end
  end

  // sum mod 2
  logic parity;

  assign parity = line[0] ^ line[3] ^ line[5] ^ line[6] ^ line[7] ^ line[11] ^ line[15] ^ line[19] ^ line[23];

  // slice fold
  logic [SLICE_W-1:0] slice_fold;

  assign slice_fold = line[5:0] ^ line[11:6] ^ line[17:12] ^ line[23:18] ^ line[29:24] ^ line[35:30] ^ {1'b0, line[40:36]};

  // first stage registers
  logic [1:0] residue_q [TERMS][GROUPS];
  logic       parity_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int t = 0; t < TERMS; t++) begin
        for (int g = 0; g < GROUPS; g++) begin
          residue_q[t][g] <= group_residue[t][g];
        end
      end
      parity_q <= parity;
      slice    <= slice_fold;
    end
  end

  // second stage: residue and bank
  logic [1:0] term_residue [TERMS];
  logic [1:0] residue;

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      term_residue[t] = add_mod3(add_mod3(residue_q[t][0], residue_q[t][1]), residue_q[t][2]);
    end
    residue = add_mod3(add_mod3(add_mod3(add_mod3(term_residue[0], term_residue[1]),
                                         add_mod3(term_residue[4], term_residue[5])),
                                add_mod3(add_mod3(term_residue[6], term_residue[7]), term_residue[8])),
                       double_mod3(add_mod3(term_residue[2], term_residue[3])));
  end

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
