// Two-stage registered population count of a 64-bit word and two 32-bit words.
module estimator_popcount (
  input  logic        clk,
  input  logic [63:0] word,
  input  logic [31:0] plus,
  input  logic [31:0] minus,
  output logic [6:0]  word_count,
  output logic [5:0]  plus_count,
  output logic [5:0]  minus_count
);

  // Nibble counts come from a table, so that each one fits three LUTs instead of a carry chain.
  function automatic logic [2:0] count4(input logic [3:0] v);
    case (v)
      4'b0000: count4 = 3'd0;
      4'b0001, 4'b0010, 4'b0100, 4'b1000: count4 = 3'd1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110: count4 = 3'd3;
      4'b1111: count4 = 3'd4;
      default: count4 = 3'd2;
    endcase
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] v);
    return {1'b0, count4(v[3:0])} + {1'b0, count4(v[7:4])};
  endfunction

  logic [3:0] word_part [8];
  logic [3:0] plus_part [4];
  logic [3:0] minus_part [4];

  // FIRST STAGE
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) word_part[k] <= count8(word[8*k +: 8]);
    for (int k = 0; k < 4; k++) begin
      plus_part[k] <= count8(plus[8*k +: 8]);
      minus_part[k] <= count8(minus[8*k +: 8]);
    end
  end

  // SECOND STAGE
  always_ff @(posedge clk) begin
    word_count <= ({3'd0, word_part[0]} + {3'd0, word_part[1]}) + ({3'd0, word_part[2]} + {3'd0, word_part[3]})
                + ({3'd0, word_part[4]} + {3'd0, word_part[5]}) + ({3'd0, word_part[6]} + {3'd0, word_part[7]});
    plus_count <= ({2'd0, plus_part[0]} + {2'd0, plus_part[1]}) + ({2'd0, plus_part[2]} + {2'd0, plus_part[3]});
    minus_count <= ({2'd0, minus_part[0]} + {2'd0, minus_part[1]}) + ({2'd0, minus_part[2]} + {2'd0, minus_part[3]});
  end

endmodule
