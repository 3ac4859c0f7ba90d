// Spine receive queue with registered ready

module spine_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic               push;
  logic               fifo_empty;
  logic [COUNT_W-1:0] fifo_count;
  logic [COUNT_W:0]   count_next;

  // Write words from the wire straight into the entries, so a word in flight always finds a place.
  assign push = in_valid && in_ready;

  spine_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(in_data),
    .pop(out_pop),
    .head_data(out_data),
    .empty(fifo_empty),
    .count(fifo_count)
  );

  assign out_valid = !fifo_empty;

  // compute ready
  assign count_next = {1'b0, fifo_count} + (COUNT_W + 1)'(push) - (COUNT_W + 1)'(out_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= count_next < (COUNT_W + 1)'(DEPTH);
    end
  end

endmodule
