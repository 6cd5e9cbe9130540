module pol_desc_fifo (
  input  logic        core_clk,
  input  logic        reset,
  input  logic        clear_done,
  input  logic        desc_valid,
  input  logic [47:0] desc_data,
  output logic        desc_ready,
  output logic        head_valid,
  output logic [44:0] head_data,
  input  logic        head_take
);

  localparam int DEPTH = 16;

  logic        port_valid;
  logic [44:0] port_data;
  // a packed array, so that synthesis keeps the read pointer as the one register that the RTL has: as a memory,
  // yosys copied the pointer into the read port, and the copy has no partner in the RTL
  logic [DEPTH-1:0][44:0] entries;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic        empty;
  logic        push;
  logic        pop;

  // port register without the slice field
  always_ff @(posedge core_clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= desc_valid && desc_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (desc_valid && desc_ready) begin
      port_data <= {desc_data[47:12], desc_data[8:0]};
    end
  end

  // the port register is the head while the queue is empty
  assign empty = (count == 5'd0);
  assign head_valid = port_valid || !empty;
  assign head_data = empty ? port_data : entries[read_pointer];
  assign push = port_valid && !(empty && head_take);
  assign pop = !empty && head_take;

  always_ff @(posedge core_clk) begin
    if (push) begin
      entries[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  assign count_next = count + {4'd0, push} - {4'd0, pop};

  always_ff @(posedge core_clk) begin
    if (reset) begin
      count <= '0;
    end else if (push != pop) begin
      count <= count_next;
    end
  end

  // two free places cover the port register and one descriptor in flight
  always_ff @(posedge core_clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= clear_done && (count_next <= 5'd14);
    end
  end

endmodule
