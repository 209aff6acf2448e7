module mdet_llr_pack (
  input  logic        clk,
  input  logic        gclk,
  input  logic        rst,
  input  logic [1:0]  mod,
  input  logic        sic,
  input  logic [7:0]  order,
  input  logic        s5_valid,
  input  logic [1:0]  s5_row,
  input  logic [31:0] s5_llr_i,
  input  logic [31:0] s5_llr_q,
  output logic        s5_final,
  output logic        lb_we,
  output logic [6:0]  lb_addr,
  output logic [63:0] lb_wdata
);

  // symbols of a block arrive in order, so a count gives the vector
  logic [6:0] count;
  logic [4:0] vector;
  logic [1:0] stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 7'd0;
    end else if (s5_valid) begin
      count <= count + 7'd1;
    end
  end

  assign vector = sic ? count[4:0] : count[6:2];
  assign stream = order[2*s5_row +: 2];
  assign s5_final = s5_valid && count == 7'd127;

  // symbol bytes b0 .. b(Q-1), I and Q alternating
  logic [63:0] symbol;
  logic [3:0]  bytes;

  always_comb begin
    symbol = 64'd0;
    for (int j = 0; j < 4; j++) begin
      if (j <= int'(mod)) begin
        symbol[16*j +: 8] = s5_llr_i[8*j +: 8];
        symbol[16*j+8 +: 8] = s5_llr_q[8*j +: 8];
      end
    end
  end

  assign bytes = {1'b0, mod, 1'b0} + 4'd2;

  // byte offset of the symbol in its stream's current word
  logic [7:0] stream_offset;
  logic [2:0] fill;

  assign stream_offset = {3'd0, vector} * {4'd0, bytes};
  assign fill = stream_offset[2:0];

  // partial words, one for each stream
  logic [47:0]  partial [4];
  logic [111:0] merged;
  logic         complete;

  assign merged = ({48'd0, symbol} << {fill, 3'd0}) | ((fill == 3'd0) ? 112'd0 : {64'd0, partial[stream]});
  assign complete = ({1'b0, fill} + bytes) >= 4'd8;

  always_ff @(posedge gclk) begin
    if (s5_valid) begin
      partial[stream] <= complete ? merged[111:64] : merged[47:0];
    end
  end

  // word address: stream base 4Q s, then the word that this symbol completes
  logic [5:0] end_word;
  logic [3:0] stream_base;
  logic [6:0] word_addr;

  assign end_word = 6'(({1'b0, stream_offset} + {5'd0, bytes}) >> 3);
  assign stream_base = {2'd0, stream} * ({2'd0, mod} + 4'd1);
  assign word_addr = {stream_base, 3'd0} + {1'b0, end_word} - 7'd1;

  always_ff @(posedge gclk) begin
    if (s5_valid && complete) begin
      lb_addr <= word_addr;
      lb_wdata <= merged[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lb_we <= 1'b0;
    end else begin
      lb_we <= s5_valid && complete;
    end
  end

endmodule
