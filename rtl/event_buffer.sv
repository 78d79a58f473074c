// Event buffer

module event_buffer
  import juazeiro_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic write_valid,
  input  logic [63:0] write_data,
  input  logic read_request,
  output logic read_valid,
  output logic [63:0] read_data,
  output logic [8:0] level,
  output logic idle,
  output logic event_written,
  output logic buffer_drop,
  input  bist_t bist,
  output logic [63:0] bist_read_data
);

  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [63:0] memory_data;
  logic full;
  logic empty;
  logic read_pending;
  logic write_access;
  logic read_access;
  logic memory_enable;
  logic [7:0] memory_address;

  assign full = level[8];
  assign empty = (level == '0);

  // serve the write first and keep one read in flight at most
  assign write_access = write_valid && !full;
  assign read_access = read_request && !empty && !write_access && !read_pending && !read_valid;

  assign memory_enable = write_access || read_access;
  assign memory_address = write_access ? write_pointer : read_pointer;

  sram_1p_256x64 u_memory (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write(write_access),
    .address(memory_address),
    .write_data(write_data),
    .read_data(memory_data),
    .bist(bist)
  );

  assign bist_read_data = memory_data;

  // take the read data straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory_data;
    end
  end

  // track pointers, level and the read in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      event_written <= 1'b0;
      buffer_drop <= 1'b0;
    end else begin
      if (write_access) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_access) begin
        read_pointer <= read_pointer + 8'd1;
      end
      level <= level + 9'(write_access) - 9'(read_access);
      read_pending <= read_access;
      read_valid <= read_pending;
      event_written <= write_access;
      buffer_drop <= write_valid && full;
    end
  end

  assign idle = empty && !read_pending && !read_valid;

  // the memory BIST starts only with the buffer empty and ordering held in core reset
  assert property (@(posedge clk) disable iff (!rst_n)
    (bist.enable || bist.memory_enable) |-> !memory_enable);

endmodule
