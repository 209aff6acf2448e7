module mdet_apb (
  input  logic        pclk,
  input  logic        prst,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_in_reset,

  output logic        cr_req,
  output logic [4:0]  cr_addr,
  output logic        cr_write,
  output logic [31:0] cr_wdata,
  input  logic        cr_ack,
  input  logic        cr_err,
  input  logic [31:0] cr_rdata
);

  localparam logic [31:0] TILE_ID = 32'h4D44_4554;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  // acknowledge from the core
  logic ack;

  mdet_sync #(.WIDTH(1)) u_ack_sync (
    .clk(pclk),
    .d(cr_ack),
    .q(ack)
  );

  // address decode
  logic [9:0] word;
  logic       is_id;
  logic       is_status;
  logic       is_core;

  assign word = apb_paddr[11:2];

  logic unused_byte;
  assign unused_byte = ^apb_paddr[1:0];
  assign is_id = word == 10'h000;
  assign is_status = word == 10'h001;

  always_comb begin
    case (word)
      10'h004, 10'h005, 10'h006, 10'h008, 10'h009, 10'h00A, 10'h00C, 10'h00D,
      10'h010, 10'h011, 10'h012, 10'h013, 10'h014: is_core = 1'b1;
      default: is_core = 1'b0;
    endcase
  end

  // transfer control
  state_t state;
  logic   reset_error;

  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      cr_req <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      reset_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // a transfer is taken in either phase, because its setup phase can fall in the last cycle of reset
          if (apb_psel && is_core && core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            reset_error <= 1'b1;
            state <= RESPOND;
          end else if (apb_psel && is_core) begin
            state <= ISSUE;
          end else if (apb_psel) begin
            apb_pready <= 1'b1;
            apb_pslverr <= !(is_id || is_status);
            if (is_status && apb_pwrite && apb_pwdata[1]) begin
              reset_error <= 1'b0;
            end
            state <= RESPOND;
          end
        end

        ISSUE: begin
          if (!ack) begin
            cr_req <= 1'b1;
            state <= WAIT;
          end
        end

        // the core answers every request, with an error while it is in reset
        WAIT: begin
          if (ack) begin
            cr_req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= cr_err;
            if (cr_err) begin
              reset_error <= 1'b1;
            end
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (apb_psel && apb_penable) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // request fields, held while the request is up
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      cr_addr <= word[4:0];
      cr_write <= apb_pwrite;
      cr_wdata <= apb_pwdata;
    end
  end

  // read data
  always_ff @(posedge pclk) begin
    if (state == IDLE && apb_psel) begin
      if (is_id && !apb_pwrite) begin
        apb_prdata <= TILE_ID;
      end else if (is_status && !apb_pwrite) begin
        apb_prdata <= {30'd0, reset_error, core_in_reset};
      end else begin
        apb_prdata <= 32'd0;
      end
    end else if (state == WAIT && ack && !cr_write && !cr_err) begin
      apb_prdata <= cr_rdata;
    end
  end

endmodule
