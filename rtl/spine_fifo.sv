// Spine register FIFO

module spine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [WIDTH-1:0] entry [DEPTH];

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // store entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic load;
    logic [WIDTH-1:0] stored;

    assign load = push && (write_ptr == PTR_W'(e));

    if (WIDTH >= 32) begin : g_gated
      logic gclk;

      clock_gate u_cg (
        .clk(clk),
        .en(load),
        .test_en(scan_en),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        stored <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (load) begin
          stored <= push_data;
        end
      end
    end

    assign entry[e] = stored;
  end

  assign head_data = entry[read_ptr];
  assign empty = (count == '0);

endmodule
