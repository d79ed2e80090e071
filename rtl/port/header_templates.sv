// Per-QP header templates, read by the frame path and by indirect register access.
module header_templates
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        qpa_valid,
  output logic        qpa_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  qpa_req_t    qpa,              // the top level decodes the unit field
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        qpa_rvalid,
  output logic [31:0] qpa_rdata,

  input  logic        fetch,
  input  qp_t         fetch_qp,
  output logic        fetch_done,
  output logic [47:0] dst_mac,
  output logic [31:0] dst_ip,
  output logic [15:0] src_port,
  output logic [23:0] dst_qpn
);

  // Each QP has four slots of two 16-bit halves. The destination MAC high
  // bits and the UDP source port share slot 1, one in each half, so every
  // register write is a plain write of one or both halves.
  //
  //   slot 0: destination MAC 31:0
  //   slot 1: destination MAC 47:32, UDP source port
  //   slot 2: destination IP
  //   slot 3: destination QPN
  logic        read_enable, write_high, write_low;
  logic [9:0]  read_address, write_address;
  logic [31:0] read_data, write_data;

  ram_sdp #(.WIDTH(16), .DEPTH(1024)) u_ram_high (
    .wr_clk  (clk),
    .wr_en   (write_high),
    .wr_addr (write_address),
    .wr_data (write_data[31:16]),
    .rd_clk  (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[31:16])
  );

  ram_sdp #(.WIDTH(16), .DEPTH(1024)) u_ram_low (
    .wr_clk  (clk),
    .wr_en   (write_low),
    .wr_addr (write_address),
    .wr_data (write_data[15:0]),
    .rd_clk  (clk),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_data[15:0])
  );

  // FETCH
  // Slot s is read in step s and taken in step s + 1.
  logic [2:0] fetch_step;
  qp_t        fetch_qp_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_step <= '0;
      fetch_done <= 1'b0;
    end else begin
      fetch_done <= 1'b0;
      if (fetch_step != 3'd0) fetch_step <= fetch_step + 1'b1;
      if (fetch_step == 3'd0 && fetch) fetch_step <= 3'd1;
      if (fetch_step[2]) begin
        fetch_done <= 1'b1;
        fetch_step <= 3'd0;
      end
    end

  always_ff @(posedge clk)
    case (fetch_step)
      3'd0: if (fetch) fetch_qp_held <= fetch_qp;
      3'd1: dst_mac[31:0] <= read_data;
      3'd2: {dst_mac[47:32], src_port} <= read_data;
      3'd3: dst_ip <= read_data;
      default: dst_qpn <= read_data[23:0];
    endcase

  // REGISTER ACCESS
  logic       access_start, answering;
  logic [1:0] slot;
  logic [3:0] answer_word;

  always_comb begin
    case (qpa.word)
      4'd0:    slot = 2'd0;
      4'd1:    slot = 2'd1;
      4'd2:    slot = 2'd2;
      4'd3:    slot = 2'd1;
      default: slot = 2'd3;
    endcase
  end

  // An access waits while a fetch uses the read port.
  assign access_start = qpa_valid && !answering && fetch_step == 3'd0 && !fetch;

  always_comb begin
    read_enable  = 1'b0;
    read_address = {fetch_qp_held, 2'(fetch_step)};
    if (fetch) begin
      read_enable  = 1'b1;
      read_address = {fetch_qp, 2'd0};
    end else if (fetch_step != 3'd0 && fetch_step != 3'd4) begin
      read_enable = 1'b1;
    end else if (access_start && !qpa.write) begin
      read_enable  = 1'b1;
      read_address = {qpa.qp, slot};
    end
  end

  assign write_address = {qpa.qp, slot};
  assign write_data    = qpa.word == 4'd1 ? {qpa.wdata[15:0], 16'd0} : qpa.wdata;
  assign write_high    = access_start && qpa.write && qpa.word <= 4'd4 && qpa.word != 4'd3;
  assign write_low     = access_start && qpa.write && qpa.word <= 4'd4 && qpa.word != 4'd1;

  assign qpa_ready  = answering;
  assign qpa_rvalid = answering && !qpa.write;

  always_comb begin
    case (answer_word)
      4'd0, 4'd2: qpa_rdata = read_data;
      4'd1:       qpa_rdata = {16'd0, read_data[31:16]};
      4'd3:       qpa_rdata = {16'd0, read_data[15:0]};
      4'd4:       qpa_rdata = {8'd0, read_data[23:0]};
      default:    qpa_rdata = '0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) answering <= 1'b0;
    else     answering <= access_start;

  always_ff @(posedge clk) answer_word <= qpa.word;

endmodule
