// Spectrum store: one 48-bit word per column, written by the fitter and read by the host
//
// The macro is driven straight from the requests, so a write is in the macro at
// the edge that accepts it. A read takes the macro first and the fitter's write
// waits. Read data is registered a cycle after the read. While the BIST runs the
// functional port is shut, but a read still gets its read_done so that the
// register file never hangs on it.
module sd_spectrum_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,
  output logic        write_ready,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data,
  output logic        read_done,
  input  logic        bist_run,
  output logic        bist_fail,
  output logic        bist_done
);

  // functional port
  logic        bist_busy;
  logic        shut;
  logic        take_read;
  logic        take_write;
  logic [47:0] macro_read_data;

  assign shut = bist_run | bist_busy;
  // Revision 3: a read waits only for the run, as a skew table access does,
  // since the engine has dropped BIST_EN before the run ends; a read taken in
  // the first cycle after BIST_BUSY falls reads the macro.
  assign take_read = read & ~bist_run;
  assign write_ready = ~read & ~shut;
  assign take_write = write & write_ready;

  // BIST engine
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic [7:0]  bist_address;
  logic [47:0] bist_write_data;

  sd_mbist_engine #(
    .ADDRESS_WIDTH (8),
    .DATA_WIDTH    (48),
    .PORTS         (1)
  ) u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .run            (bist_run),
    .busy           (bist_busy),
    .bist_enable    (bist_enable),
    .port_a_enable  (bist_memory_enable),
    .port_a_write   (bist_write_enable),
    .port_a_read    (bist_read_enable),
    .port_a_address (bist_address),
    .port_a_data    (bist_write_data),
    .port_b_enable  (),
    .port_b_read    (),
    .port_b_address (),
    .read_data      (macro_read_data),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  sd_sram_1p256x48 u_ram (
    .clk                (clk),
    .enable             (take_read | take_write),
    .write_enable       (take_write),
    .read_enable        (take_read),
    .address            (read ? read_address : write_address),
    .write_data         (write_data),
    .read_data          (macro_read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write_enable  (bist_write_enable),
    .bist_read_enable   (bist_read_enable),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // read data register
  logic read_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= read;
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= macro_read_data;
    end
  end

endmodule
