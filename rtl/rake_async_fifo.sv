// Asynchronous FIFO with Gray pointers
module rake_async_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic [$clog2(DEPTH):0] write_used,

  input  logic             read_clk,
  input  logic             read_rst,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR_W = $clog2(DEPTH);

  typedef logic [ADDR_W:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t from_gray(input pointer_t gray);
    pointer_t binary;
    binary[ADDR_W] = gray[ADDR_W];
    for (int i = ADDR_W - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] entries [DEPTH];

  // write side
  pointer_t write_pointer;
  pointer_t write_gray;
  pointer_t read_gray_synced;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_pointer + pointer_t'(1);
      write_gray <= to_gray(write_pointer + pointer_t'(1));
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      entries[write_pointer[ADDR_W-1:0]] <= write_data;
    end
  end

  assign write_used = write_pointer - from_gray(read_gray_synced);

  // read side
  pointer_t read_pointer;
  pointer_t read_gray;
  pointer_t write_gray_synced;
  logic     not_empty;

  assign not_empty = (read_gray != write_gray_synced);

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= not_empty;
      if (not_empty) begin
        read_pointer <= read_pointer + pointer_t'(1);
        read_gray <= to_gray(read_pointer + pointer_t'(1));
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (not_empty) begin
      read_data <= entries[read_pointer[ADDR_W-1:0]];
    end
  end

  // pointer crossings
  for (genvar i = 0; i <= ADDR_W; i++) begin : g_sync
    rake_sync_bit u_write_to_read (
      .clk        (read_clk),
      .data_async (write_gray[i]),
      .data_sync  (write_gray_synced[i])
    );

    rake_sync_bit u_read_to_write (
      .clk        (write_clk),
      .data_async (read_gray[i]),
      .data_sync  (read_gray_synced[i])
    );
  end

endmodule
