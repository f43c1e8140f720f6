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

  function automatic logic [3:0] count8(input logic [7:0] v);
    logic [3:0] sum;
    sum = '0;
    for (int b = 0; b < 8; b++) sum = sum + {3'd0, v[b]};
    return sum;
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
