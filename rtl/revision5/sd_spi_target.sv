// The SPI target frames mode 0 host commands and hands each one to the clk
// domain as a held command with a toggle. The framing state is reset while
// spi_cs_n is high, but the held command sits on the command reset alone, so
// it survives the host raising spi_cs_n half a period after the last edge. A
// read fetches each next word while loading the previous one, with a kind of
// its own, so that the register file knows which words were really read.
module sd_spi_target (
  input  logic        clk_spi,
  input  logic        frame_rst_n,
  input  logic        command_rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_en,
  output logic        command_toggle,
  output logic [1:0]  command_kind,
  output logic [15:0] command_address,
  output logic [15:0] command_data,
  input  logic [15:0] response_data
);

  localparam logic [1:0] PHASE_COMMAND = 2'd0;
  localparam logic [1:0] PHASE_ADDRESS = 2'd1;
  localparam logic [1:0] PHASE_DATA    = 2'd2;
  localparam logic [1:0] PHASE_IGNORE  = 2'd3;

  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] OPCODE_READ  = 8'h03;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ  = 2'd1;
  localparam logic [1:0] KIND_BAD   = 2'd2;
  localparam logic [1:0] KIND_NEXT  = 2'd3;

  logic [1:0]  phase;
  logic [3:0]  bit_count;
  logic        read_frame;
  logic [14:0] shift_in;
  logic [15:0] next_address;
  logic [15:0] shift_out;

  logic [15:0] word_in;
  logic        word_end;
  logic        command_end;
  logic        opcode_write;
  logic        opcode_read;
  logic        address_end;
  logic        read_load;
  logic        write_end;

  assign word_in      = {shift_in, spi_mosi};
  assign word_end     = bit_count == 4'd15;
  assign command_end  = phase == PHASE_COMMAND && bit_count == 4'd7;
  assign opcode_write = word_in[7:0] == OPCODE_WRITE;
  assign opcode_read  = word_in[7:0] == OPCODE_READ;
  assign address_end  = phase == PHASE_ADDRESS && word_end;
  assign read_load    = phase == PHASE_DATA && read_frame && word_end;
  assign write_end    = phase == PHASE_DATA && !read_frame && word_end;

  // framing
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      phase <= PHASE_COMMAND;
      bit_count <= 4'd0;
      read_frame <= 1'b0;
      shift_in <= 15'd0;
    end else begin
      shift_in <= word_in[14:0];
      if (command_end) begin
        bit_count <= 4'd0;
        read_frame <= opcode_read;
        if (opcode_write || opcode_read) begin
          phase <= PHASE_ADDRESS;
        end else begin
          phase <= PHASE_IGNORE;
        end
      end else if (address_end) begin
        // A read starts eight bits into its first word, so the turnaround
        // byte ends on the edge that loads the first data word.
        bit_count <= {read_frame, 3'd0};
        phase <= PHASE_DATA;
      end else if (phase != PHASE_IGNORE) begin
        bit_count <= bit_count + 4'd1;
      end
    end
  end

  // word address
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      next_address <= 16'd0;
    end else if (address_end) begin
      next_address <= read_frame ? word_in + 16'd1 : word_in;
    end else if (read_load || write_end) begin
      next_address <= next_address + 16'd1;
    end
  end

  // held command
  always_ff @(posedge clk_spi or negedge command_rst_n) begin
    if (!command_rst_n) begin
      command_toggle <= 1'b0;
      command_kind <= KIND_WRITE;
      command_address <= 16'd0;
      command_data <= 16'd0;
    end else if (command_end && !opcode_write && !opcode_read) begin
      command_toggle <= !command_toggle;
      command_kind <= KIND_BAD;
    end else if (address_end && read_frame) begin
      command_toggle <= !command_toggle;
      command_kind <= KIND_READ;
      command_address <= word_in;
    end else if (read_load) begin
      command_toggle <= !command_toggle;
      command_kind <= KIND_NEXT;
      command_address <= next_address;
    end else if (write_end) begin
      command_toggle <= !command_toggle;
      command_kind <= KIND_WRITE;
      command_address <= next_address;
      command_data <= word_in;
    end
  end

  // read data out
  // The response register is sampled from the clk domain without a
  // synchronizer. It was loaded at least 8 SPI periods earlier and holds
  // until the request that this same edge issues.
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 16'd0;
    end else if (read_load) begin
      shift_out <= response_data;
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];
  assign spi_miso_en = !spi_cs_n;

endmodule
