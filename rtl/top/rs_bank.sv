// One syndrome bank: SRAM, its control flops and the write-back XOR
//
// A bank is read in one cycle and written back in the next. The XOR and the
// overwrite mux sit between the macro's read data and its own write data, so
// this module is placed at the macro's pins to keep that loop short.

module rs_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        read_request,
  input  logic        write_request,
  input  logic [6:0]  address,
  input  logic        overwrite,
  input  logic [63:0] contribution,
  output logic [63:0] read_data
);

  logic        enable;
  logic        write;
  logic [6:0]  address_q;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= read_request || write_request;
      write <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request)
      address_q <= address;
  end

  assign write_data = contribution ^ (read_data & {64{!overwrite}});

  sram_128x64 u_sram (
    .clk   (clk),
    .ce    (enable),
    .we    (write),
    .addr  (address_q),
    .wdata (write_data),
    .rdata (read_data)
  );

  always @(posedge clk) begin
    if (reset_n)
      assert (!(read_request && write_request)) else $error("rs_bank: read and write-back of one bank in the same cycle");
  end

endmodule
