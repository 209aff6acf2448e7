module mdet_csr
  import mdet_prog_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        cr_req,
  input  logic [4:0]  cr_addr,
  input  logic        cr_write,
  input  logic [31:0] cr_wdata,
  output logic        cr_ack,
  output logic        cr_err,
  output logic [31:0] cr_rdata,

  output logic        ctrl_run,
  output logic [31:0] n0,
  output logic [2:0]  llr_shift,
  output logic [6:0]  prog_mrc,
  output logic [6:0]  prog_mmse,
  output logic [6:0]  prog_sic,

  input  logic        cm_rd,
  input  logic [6:0]  cm_addr,
  output logic [63:0] cm_rdata,
  output logic        cm_hold,
  input  logic        seq_idle,

  input  logic        st_busy,
  input  logic        ev_state_err,
  input  logic        ev_pivot_sat,
  input  logic        pivot_cycles_valid,
  input  logic [7:0]  pivot_cycles,
  input  logic        ev_h_frame,
  input  logic        ev_wb_drop,
  input  logic        ev_y_frame,
  input  logic [3:0]  blocks_stored,
  input  logic        ev_blocks_done,

  output logic        cmem_ce,
  output logic        cmem_we,
  output logic [6:0]  cmem_addr,
  output logic [63:0] cmem_wdata,
  input  logic [63:0] cmem_rdata
);

  localparam logic [4:0] CTRL = 5'h04;
  localparam logic [4:0] STATUS = 5'h05;
  localparam logic [4:0] ERR = 5'h06;
  localparam logic [4:0] N0 = 5'h08;
  localparam logic [4:0] LLR_SHIFT = 5'h09;
  localparam logic [4:0] PROG = 5'h0A;
  localparam logic [4:0] PIVOT_CYCLES = 5'h0C;
  localparam logic [4:0] BLOCKS_DONE = 5'h0D;
  localparam logic [4:0] CMEM_ADDR = 5'h10;
  localparam logic [4:0] CMEM_WDATA_LO = 5'h11;
  localparam logic [4:0] CMEM_WDATA_HI = 5'h12;
  localparam logic [4:0] CMEM_RDATA_LO = 5'h13;
  localparam logic [4:0] CMEM_RDATA_HI = 5'h14;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    READ,
    ACK
  } state_t;

  // request from the APB domain
  logic request;

  mdet_sync #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d(cr_req),
    .q(request)
  );

  // access control
  state_t state;
  logic   memory_access;
  logic   register_access;
  logic   register_write;
  logic   register_read;
  logic   memory_now;
  logic   memory_write;

  assign memory_access = (cr_addr == CMEM_WDATA_HI && cr_write) || (cr_addr == CMEM_RDATA_LO && !cr_write);
  assign register_access = state == IDLE && request && !memory_access && !rst;
  assign register_write = register_access && cr_write;
  assign register_read = register_access && !cr_write;
  assign memory_now = state == HOLD && request && seq_idle;
  assign memory_write = memory_now && cr_write;

  // during a core reset every request is refused with an error, so the APB side never waits on a
  // reset core, while an acknowledgement already up keeps its error bit, which the APB side may be sampling
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= request ? ACK : IDLE;
      cr_ack <= request;
      cr_err <= (cr_ack && request) ? cr_err : 1'b1;
      cm_hold <= 1'b0;
    end else begin
      case (state)
        // the acknowledgement is cleared here too, because a core reset that ends before the apb
        // side leaves its own reset can leave it unknown
        IDLE: begin
          if (request && memory_access) begin
            cm_hold <= 1'b1;
            state <= HOLD;
          end else if (request) begin
            cr_ack <= 1'b1;
            cr_err <= 1'b0;
            state <= ACK;
          end else begin
            cr_ack <= 1'b0;
          end
        end

        HOLD: begin
          if (!request) begin
            cm_hold <= 1'b0;
            state <= IDLE;
          end else if (seq_idle && cr_write) begin
            cm_hold <= 1'b0;
            cr_ack <= 1'b1;
            cr_err <= 1'b0;
            state <= ACK;
          end else if (seq_idle) begin
            state <= READ;
          end
        end

        READ: begin
          cm_hold <= 1'b0;
          cr_ack <= 1'b1;
          cr_err <= 1'b0;
          state <= ACK;
        end

        ACK: begin
          if (!request) begin
            cr_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // configuration registers, clocked only while a request is up
  logic        config_clk;
  logic [6:0]  memory_address;
  logic [31:0] wdata_low;
  logic [31:0] rdata_high;

  mdet_clock_gate u_config_gate (
    .clk(clk),
    .en(request || rst),
    .test_en(test_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctrl_run <= 1'b0;
      n0 <= 32'h0001_0000;
      llr_shift <= 3'd3;
      prog_mrc <= PROG_MRC_ENTRY;
      prog_mmse <= PROG_MMSE_ENTRY;
      prog_sic <= PROG_SIC_ENTRY;
      memory_address <= 7'd0;
      wdata_low <= 32'd0;
      rdata_high <= 32'd0;
    end else begin
      if (register_write && cr_addr == CTRL) begin
        ctrl_run <= cr_wdata[0];
      end
      if (register_write && cr_addr == N0) begin
        n0 <= cr_wdata;
      end
      if (register_write && cr_addr == LLR_SHIFT) begin
        llr_shift <= cr_wdata[2:0];
      end
      if (register_write && cr_addr == PROG) begin
        prog_mrc <= cr_wdata[6:0];
        prog_mmse <= cr_wdata[14:8];
        prog_sic <= cr_wdata[22:16];
      end
      if (register_write && cr_addr == CMEM_WDATA_LO) begin
        wdata_low <= cr_wdata;
      end
      if (register_write && cr_addr == CMEM_ADDR) begin
        memory_address <= cr_wdata[6:0];
      end else if (memory_write || (register_read && cr_addr == CMEM_RDATA_HI)) begin
        memory_address <= memory_address + 7'd1;
      end
      if (state == READ) begin
        rdata_high <= cmem_rdata[63:32];
      end
    end
  end

  // status and sticky errors
  logic [4:0]  errors;
  logic [4:0]  error_events;
  logic [4:0]  error_clear;
  logic [7:0]  pivot_max;
  logic [31:0] blocks_done;

  assign error_events = {ev_wb_drop, ev_pivot_sat, ev_state_err, ev_y_frame, ev_h_frame};
  assign error_clear = register_write && cr_addr == ERR ? cr_wdata[4:0] : 5'd0;

  // an event in the cycle of a clearing write is kept
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 5'd0;
      pivot_max <= 8'd0;
      blocks_done <= 32'd0;
    end else begin
      errors <= (errors & ~error_clear) | error_events;
      if (register_write && cr_addr == PIVOT_CYCLES) begin
        pivot_max <= pivot_cycles_valid ? pivot_cycles : 8'd0;
      end else if (pivot_cycles_valid && pivot_cycles > pivot_max) begin
        pivot_max <= pivot_cycles;
      end
      if (ev_blocks_done) begin
        blocks_done <= blocks_done + 32'd1;
      end
    end
  end

  // read data
  always_ff @(posedge clk) begin
    if (register_read) begin
      case (cr_addr)
        CTRL: cr_rdata <= {31'd0, ctrl_run};
        STATUS: cr_rdata <= {20'd0, blocks_stored, 7'd0, st_busy};
        ERR: cr_rdata <= {27'd0, errors};
        N0: cr_rdata <= n0;
        LLR_SHIFT: cr_rdata <= {29'd0, llr_shift};
        PROG: cr_rdata <= {9'd0, prog_sic, 1'b0, prog_mmse, 1'b0, prog_mrc};
        PIVOT_CYCLES: cr_rdata <= {24'd0, pivot_max};
        BLOCKS_DONE: cr_rdata <= blocks_done;
        CMEM_ADDR: cr_rdata <= {25'd0, memory_address};
        CMEM_WDATA_LO: cr_rdata <= wdata_low;
        CMEM_RDATA_HI: cr_rdata <= rdata_high;
        default: cr_rdata <= 32'd0;
      endcase
    end else if (state == READ) begin
      cr_rdata <= cmem_rdata[31:0];
    end
  end

  // configuration memory, the sequencer's port unless an access holds it at a block boundary
  assign cmem_ce = memory_now || cm_rd;
  assign cmem_we = memory_write;
  assign cmem_addr = memory_now ? memory_address : cm_addr;
  assign cmem_wdata = {cr_wdata, wdata_low};
  assign cm_rdata = cmem_rdata;

endmodule
