module mdet_llr_dim (
  input  logic        clk,
  input  logic [1:0]  mod,
  input  logic        s0_negative,
  input  logic [18:0] s0_magnitude,
  input  logic [12:0] s2_k_mant,
  input  logic [4:0]  s3_shift,
  input  logic [12:0] s4_grid,
  output logic        s1_negative,
  output logic [2:0]  s1_index,
  output logic [31:0] s5_llr
);

  localparam logic [13:0] ETA_MAX = 14'd8192;

  // thresholds round(2 t d 2^14), t = 0 .. M/2
  function automatic logic [14:0] threshold(input logic [1:0] modulation, input logic [3:0] t);
    logic [14:0] value;
    value = 15'd0;
    case (modulation)
      2'd0: begin
        if (t == 4'd1) value = 15'd23170;
      end
      2'd1: begin
        case (t)
          4'd1: value = 15'd10362;
          4'd2: value = 15'd20724;
          default: value = 15'd0;
        endcase
      end
      2'd2: begin
        case (t)
          4'd1: value = 15'd5056;
          4'd2: value = 15'd10112;
          4'd3: value = 15'd15169;
          4'd4: value = 15'd20225;
          default: value = 15'd0;
        endcase
      end
      default: begin
        case (t)
          4'd1: value = 15'd2513;
          4'd2: value = 15'd5026;
          4'd3: value = 15'd7540;
          4'd4: value = 15'd10053;
          4'd5: value = 15'd12566;
          4'd6: value = 15'd15079;
          4'd7: value = 15'd17592;
          4'd8: value = 15'd20106;
          default: value = 15'd0;
        endcase
      end
    endcase
    return value;
  endfunction

  // nearest point of the folded axis, as a thermometer code
  logic [6:0]  above_next;
  logic [6:0]  s1_above;
  logic [18:0] s1_magnitude;

  always_comb begin
    above_next = 7'd0;
    for (int t = 1; t < 8; t++) begin
      if (t < (1 << mod) && s0_magnitude >= {4'd0, threshold(mod, 4'(t))}) begin
        above_next[t-1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    s1_negative <= s0_negative;
    s1_above <= above_next;
    s1_magnitude <= s0_magnitude;
  end

  always_comb begin
    s1_index = 3'd0;
    for (int t = 0; t < 7; t++) begin
      s1_index = s1_index + {2'd0, s1_above[t]};
    end
  end

  // distances to both edges of the decision cell
  logic [14:0] lower;
  logic [14:0] upper;
  logic        beyond;
  logic        s2_negative;
  logic [2:0]  s2_index;
  logic [18:0] s2_r_down;
  logic [14:0] s2_r_up;

  always_comb begin
    lower = 15'd0;
    upper = threshold(mod, 4'd1);
    for (int t = 1; t < 8; t++) begin
      if (s1_above[t-1]) begin
        lower = threshold(mod, 4'(t));
        upper = threshold(mod, 4'(t + 1));
      end
    end
  end

  assign beyond = s1_magnitude >= {4'd0, upper};

  always_ff @(posedge clk) begin
    s2_negative <= s1_negative;
    s2_index <= s1_index;
    s2_r_down <= s1_magnitude - {4'd0, lower};
    s2_r_up <= beyond ? 15'd0 : upper - s1_magnitude[14:0];
  end

  // gain products, without the two low bits that every shift drops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] down_full;
  logic [27:0] up_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        s3_negative;
  logic [2:0]  s3_index;
  logic [29:0] s3_down;
  logic [25:0] s3_up;

  assign down_full = {13'd0, s2_r_down} * {19'd0, s2_k_mant};
  assign up_full = {13'd0, s2_r_up} * {15'd0, s2_k_mant};

  always_ff @(posedge clk) begin
    s3_negative <= s2_negative;
    s3_index <= s2_index;
    s3_down <= down_full[31:2];
    s3_up <= up_full[27:2];
  end

  // scale to 2^-8 output units and clamp
  logic [4:0]  fine_shift;
  logic [29:0] down_shifted;
  logic [25:0] up_shifted;
  logic        s4_negative;
  logic [2:0]  s4_index;
  logic [13:0] s4_eta_down;
  logic [13:0] s4_eta_up;

  assign fine_shift = s3_shift - 5'd2;
  assign down_shifted = s3_down >> fine_shift;
  assign up_shifted = s3_up >> fine_shift;

  always_ff @(posedge clk) begin
    s4_negative <= s3_negative;
    s4_index <= s3_index;
    s4_eta_down <= (down_shifted[29:13] != 17'd0) ? ETA_MAX : down_shifted[13:0];
    s4_eta_up <= (up_shifted[25:13] != 13'd0) ? ETA_MAX : up_shifted[13:0];
  end

  // per bit: hard decision, side of the nearest opposite point, and n
  function automatic logic [5:0] bit_entry(input logic [2:0] index, input logic [1:0] position, input logic first);
    logic [2:0] low;
    logic [3:0] half;
    logic       down;
    logic       hard;
    case (position)
      2'd0: begin
        low = 3'd0;
        half = 4'd1;
        down = index[0];
        hard = first ? index[0] : ~(index[0] ^ index[1]);
      end
      2'd1: begin
        low = {2'd0, index[0]};
        half = 4'd2;
        down = index[1];
        hard = first ? index[1] : ~(index[1] ^ index[2]);
      end
      default: begin
        low = {1'b0, index[1:0]};
        half = 4'd4;
        down = index[2];
        hard = index[2];
      end
    endcase
    return {hard, down, down ? {1'b0, low} + 4'd1 : half - {1'b0, low}};
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  down;
  logic [3:0]  hard;

  always_comb begin
    n = 16'd0;
    down = 4'd0;
    hard = 4'd0;
    n[3:0] = {1'b0, s4_index} + 4'd1;
    down[0] = 1'b1;
    hard[0] = s4_negative;
    for (int j = 1; j < 4; j++) begin
      if (j <= int'(mod)) begin
        {hard[j], down[j], n[4*j +: 4]} = bit_entry(s4_index, mod - 2'(j), j == 1);
      end
    end
  end

  // one lane for each bit
  for (genvar j = 0; j < 4; j++) begin : g_bit
    mdet_llr_bit #(
      .N_WIDTH(4 - j)
    ) u_bit (
      .clk(clk),
      .eta_down(s4_eta_down),
      .eta_up(s4_eta_up),
      .grid(s4_grid),
      .n(n[4*j +: 4-j]),
      .down(down[j]),
      .hard(hard[j]),
      .llr(s5_llr[8*j +: 8])
    );
  end

endmodule
