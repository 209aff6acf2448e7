module mdet_lout (
  input  logic             clk,
  input  logic             rst,

  output logic             lb_ready,
  input  logic             lb_we,
  input  logic [6:0]       lb_addr,
  input  logic [63:0]      lb_wdata,
  input  logic             lb_done,
  input  logic [1:0]       lb_mod,
  input  logic             lb_zero,
  output logic             ev_blocks_done,

  output logic [63:0]      llr_axis_tdata,
  output logic             llr_axis_tvalid,
  output logic             llr_axis_tlast,
  input  logic             llr_axis_tready,

  output logic [2:0]       mem_ce,
  output logic [2:0]       mem_we,
  output logic [2:0][6:0]  mem_addr,
  output logic [63:0]      mem_wdata,
  input  logic [2:0][63:0] mem_rdata
);

  // buffer ring
  logic [1:0] fill;
  logic [1:0] send;
  logic [1:0] queued;
  logic [1:0] queued_next;
  logic [1:0] buffer_mod [3];
  logic       buffer_zero [3];
  logic [6:0] read_addr;
  logic       issue;
  logic       issue_last;
  logic       issue_zero;
  logic [1:0] issue_mod;

  // three buffers under a two-bit pointer, so the selects are written out to leave no fourth entry
  assign issue_zero = send == 2'd2 ? buffer_zero[2] : send == 2'd1 ? buffer_zero[1] : buffer_zero[0];
  assign issue_mod = send == 2'd2 ? buffer_mod[2] : send == 2'd1 ? buffer_mod[1] : buffer_mod[0];
  assign issue_last = read_addr == {issue_mod, 5'd31};
  assign queued_next = queued + {1'b0, lb_done} - {1'b0, issue && issue_last};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 2'd0;
      send <= 2'd0;
      queued <= 2'd0;
      read_addr <= 7'd0;
      lb_ready <= 1'b0;
    end else begin
      if (lb_done) begin
        fill <= fill == 2'd2 ? 2'd0 : fill + 2'd1;
      end
      if (issue && issue_last) begin
        send <= send == 2'd2 ? 2'd0 : send + 2'd1;
        read_addr <= 7'd0;
      end else if (issue) begin
        read_addr <= read_addr + 7'd1;
      end
      queued <= queued_next;
      lb_ready <= queued_next != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (lb_done) begin
      buffer_mod[fill] <= lb_mod;
      buffer_zero[fill] <= lb_zero;
    end
  end

  // memory ports
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      mem_we[k] = lb_we && fill == 2'(k);
      mem_ce[k] = mem_we[k] || (issue && !issue_zero && send == 2'(k));
      mem_addr[k] = mem_we[k] ? lb_addr : read_addr;
    end
  end
  assign mem_wdata = lb_wdata;

  // read return, one cycle after the issue
  logic        arrive;
  logic        arrive_zero;
  logic        arrive_last;
  logic [1:0]  arrive_buffer;
  logic [63:0] arrive_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive <= 1'b0;
    end else begin
      arrive <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      arrive_zero <= issue_zero;
      arrive_last <= issue_last;
      arrive_buffer <= send;
    end
  end

  always_comb begin
    if (arrive_zero) begin
      arrive_data = 64'd0;
    end else if (arrive_buffer == 2'd2) begin
      arrive_data = mem_rdata[2];
    end else if (arrive_buffer == 2'd1) begin
      arrive_data = mem_rdata[1];
    end else begin
      arrive_data = mem_rdata[0];
    end
  end

  // output register and two spare entries
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_pop;
  logic        out_load;
  logic [1:0]  spare_count;
  logic        spare_read;
  logic        spare_write;
  logic [63:0] spare_data [2];
  logic        spare_last [2];
  logic        spare_take;
  logic        spare_put;
  logic [2:0]  occupied;

  assign out_pop = out_valid && llr_axis_tready;
  assign out_load = !out_valid || out_pop;
  assign spare_take = out_load && spare_count != 2'd0;
  assign spare_put = arrive && !(out_load && spare_count == 2'd0);
  assign occupied = {2'b0, out_valid} + {1'b0, spare_count};

  // the issue looks at registered state only, so the output ready does not reach the memory pins
  assign issue = queued != 2'd0 && occupied + {2'b0, arrive} < 3'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      ev_blocks_done <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_count != 2'd0 || arrive;
      end
      spare_count <= spare_count + {1'b0, spare_put} - {1'b0, spare_take};
      if (spare_take) begin
        spare_read <= !spare_read;
      end
      if (spare_put) begin
        spare_write <= !spare_write;
      end
      ev_blocks_done <= out_pop && out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_take) begin
      out_data <= spare_data[spare_read];
      out_last <= spare_last[spare_read];
    end else if (out_load && arrive) begin
      out_data <= arrive_data;
      out_last <= arrive_last;
    end
    if (spare_put) begin
      spare_data[spare_write] <= arrive_data;
      spare_last[spare_write] <= arrive_last;
    end
  end

  assign llr_axis_tdata = out_data;
  assign llr_axis_tvalid = out_valid;
  assign llr_axis_tlast = out_valid && out_last;

endmodule
