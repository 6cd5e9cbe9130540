module pol_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_reset,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] words [4];

  logic [2:0] write_count;
  logic [2:0] write_next;
  logic [2:0] write_gray;
  logic [2:0] write_gray_sync;
  logic       write_enable;
  logic       full;

  logic [2:0] read_count;
  logic [2:0] read_next;
  logic [2:0] read_gray;
  logic [2:0] read_gray_sync;
  logic       read_enable;

  // write side
  assign full = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign write_enable = write && !full;
  assign write_next = write_count + 3'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      words[write_count[1:0]] <= write_data;
    end
  end

  // read side; a word is only used once the synchronized write pointer has passed it
  assign read_valid = !read_reset && read_gray != write_gray_sync;
  assign read_enable = read && read_valid;
  assign read_next = read_count + 3'd1;
  assign read_data = words[read_count[1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // pointer synchronizers
  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_2ff u_write_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_sync[i])
    );

    sync_2ff u_read_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_sync[i])
    );
  end

endmodule
