// Registered-ready skid buffer

module skid_buffer #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_fire;
  logic             out_load;
  logic             out_take;
  logic             spare_take;

  assign in_fire = in_valid && in_ready;
  assign out_load = !out_valid || out_ready;
  assign out_take = out_load && (spare_valid || in_fire);
  assign spare_take = !out_load && in_fire;

  // Drive in_ready from a register so that the upstream side never sees out_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid || in_fire;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      spare_valid <= spare_valid || in_fire;
      in_ready <= !(spare_valid || in_fire);
    end
  end

  // load data registers
  generate
    if (GATED) begin : gated
      logic out_clk;
      logic spare_clk;

      clock_gate u_out_gate (
        .clk     (clk),
        .en      (out_take),
        .test_en (scan_en),
        .gclk    (out_clk)
      );

      clock_gate u_spare_gate (
        .clk     (clk),
        .en      (spare_take),
        .test_en (scan_en),
        .gclk    (spare_clk)
      );

      always_ff @(posedge out_clk) begin
        out_data <= spare_valid ? spare_data : in_data;
      end

      always_ff @(posedge spare_clk) begin
        spare_data <= in_data;
      end
    end else begin : plain
      always_ff @(posedge clk) begin
        if (out_take) begin
          out_data <= spare_valid ? spare_data : in_data;
        end
        if (spare_take) begin
          spare_data <= in_data;
        end
      end
    end
  endgenerate

endmodule
