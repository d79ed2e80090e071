// SPI mode-0 register access port, oversampled in the core clock.
module spi_slave (
  input  logic        clk,
  input  logic        rst,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,             // one-cycle strobes
  output logic        reg_read,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata              // valid by the last turnaround bit of a read
);

  // INPUT SYNCHRONIZERS
  logic sck, cs_n, mosi, sck_last;

  sync_bit #(.STAGES(2))                     u_sck  (.clk(clk), .rst(rst), .d(spi_sck),  .q(sck));
  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_cs   (.clk(clk), .rst(rst), .d(spi_cs_n), .q(cs_n));
  sync_bit #(.STAGES(2))                     u_mosi (.clk(clk), .rst(1'b0), .d(spi_mosi), .q(mosi));

  logic rise;

  assign rise = sck && !sck_last;

  // SHIFT AND DECODE
  // A read is command, address, eight turnaround bits, then 32 data bits.
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  logic [6:0]  bit_count;
  logic [54:0] shift_in;
  logic [31:0] shift_out;
  logic        is_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sck_last  <= 1'b0;
      bit_count <= '0;
      is_read   <= 1'b0;
      reg_write <= 1'b0;
      reg_read  <= 1'b0;
      spi_miso  <= 1'b0;
    end else begin
      sck_last  <= sck;
      reg_write <= 1'b0;
      reg_read  <= 1'b0;

      if (cs_n) begin
        bit_count <= '0;
        is_read   <= 1'b0;
        spi_miso  <= 1'b0;
      end else begin
        if (rise) begin
          bit_count <= bit_count + 1'b1;
          if (bit_count == 7'd23) begin
            is_read <= (shift_in[22:15] == CMD_READ);
            if (shift_in[22:15] == CMD_READ) reg_read <= 1'b1;
          end
          if (bit_count == 7'd55 && !is_read && shift_in[54:47] == CMD_WRITE)
            reg_write <= 1'b1;
        end

        // MISO moves after the rise at which the master takes the bit before,
        // not after the fall. The synchronizer and this register take up to
        // three core cycles, too much of a 50 ns half period at 10 MHz.
        if (rise && is_read && bit_count >= 7'd31)
          spi_miso <= (bit_count == 7'd31) ? reg_rdata[31] : shift_out[31];
      end
    end
  end

  // SHIFT REGISTERS
  // Every bit is shifted in before it is used, so these need no reset.
  always_ff @(posedge clk)
    if (!cs_n) begin
      if (rise) begin
        shift_in <= {shift_in[53:0], mosi};
        if (bit_count == 7'd23) reg_addr <= {shift_in[14:0], mosi};
        if (bit_count == 7'd55 && !is_read && shift_in[54:47] == CMD_WRITE)
          reg_wdata <= {shift_in[30:0], mosi};
      end

      if (rise && is_read) begin
        if (bit_count == 7'd31)     shift_out <= {reg_rdata[30:0], 1'b0};
        else if (bit_count > 7'd31) shift_out <= {shift_out[30:0], 1'b0};
      end
    end

endmodule
