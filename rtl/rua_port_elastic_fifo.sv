// Lane elastic FIFO

module rua_port_elastic_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        rx_fclk,
  input  logic        rx_side_rst_n,
  input  logic        write_enable,
  input  logic [32:0] write_data,
  output logic        full,
  input  logic        core_clk,
  input  logic        link_rst_n,
  output logic        head_valid,
  output logic [32:0] head_data,
  input  logic        head_pop
);

  localparam int ADDRESS = $clog2(DEPTH);

  logic [32:0]      storage [DEPTH];
  logic [ADDRESS:0] write_pointer;
  logic [ADDRESS:0] write_next;
  logic [ADDRESS:0] write_gray;
  logic [ADDRESS:0] write_gray_sync;
  logic [ADDRESS:0] read_pointer;
  logic [ADDRESS:0] read_next;
  logic [ADDRESS:0] read_gray;
  logic [ADDRESS:0] read_gray_sync;
  logic             not_empty;
  logic             load;
  logic [32:0]      read_data;

  // Store lane words on rx_fclk
  assign write_next = write_pointer + 1'b1;
  assign full = write_gray == {~read_gray_sync[ADDRESS:ADDRESS-1], read_gray_sync[ADDRESS-2:0]};

  always_ff @(posedge rx_fclk) begin
    if (write_enable) begin
      storage[write_pointer[ADDRESS-1:0]] <= write_data;
    end
  end

  always_ff @(posedge rx_fclk) begin
    if (!rx_side_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Cross the Gray pointers
  rua_sync #(.WIDTH(ADDRESS + 1)) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  rua_sync #(.WIDTH(ADDRESS + 1)) u_read_sync (
    .clk      (rx_fclk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // Move a word into the head register once the synchronized pointer shows it
  assign not_empty = write_gray_sync != read_gray;
  assign load = not_empty && (!head_valid || head_pop);
  assign read_next = read_pointer + 1'b1;

  assign read_data = storage[read_pointer[ADDRESS-1:0]];

  always_ff @(posedge core_clk) begin
    if (load) begin
      head_data <= read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!link_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
      head_valid <= load || (head_valid && !head_pop);
    end
  end

endmodule
