// Count of reached bin edges, summed as a balanced tree
module sd_bin_count (
  input  logic [30:0] reached,
  output logic [4:0]  bin
);

  logic [31:0] padded;
  logic [1:0]  pairs   [16];
  logic [2:0]  fours   [8];
  logic [3:0]  eights  [4];
  logic [4:0]  sixteens [2];

  assign padded = {1'b0, reached};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, padded[2 * i]} + {1'b0, padded[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      fours[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      eights[i] = {1'b0, fours[2 * i]} + {1'b0, fours[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      sixteens[i] = {1'b0, eights[2 * i]} + {1'b0, eights[2 * i + 1]};
    end
  end

  // at most 31, because the top bit of padded is 0
  assign bin = sixteens[0] + sixteens[1];

endmodule
