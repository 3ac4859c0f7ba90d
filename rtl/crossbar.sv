// Release crossbar, banks to lanes

module crossbar
  import llr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [NUM_MEMBERS-1:0]                   bank_valid,
  input  logic [NUM_MEMBERS-1:0][WORD_W-1:0]       bank_data,
  input  logic [NUM_MEMBERS-1:0]                   bank_sop,
  input  logic [NUM_MEMBERS-1:0]                   bank_eop,
  input  logic [NUM_MEMBERS-1:0][BYTES_W-1:0]      bank_bytes,
  input  logic [NUM_MEMBERS-1:0]                   route_valid,
  input  logic [NUM_MEMBERS-1:0][2:0]              route_bank,
  output logic [NUM_MEMBERS-1:0]                   lane_valid,
  output logic [NUM_MEMBERS-1:0][WORD_W-1:0]       lane_data,
  output logic [NUM_MEMBERS-1:0]                   lane_sop,
  output logic [NUM_MEMBERS-1:0]                   lane_eop,
  output logic [NUM_MEMBERS-1:0][BYTES_W-1:0]      lane_bytes
);

  localparam int LANES = NUM_MEMBERS;

  logic [LANES-1:0]              hub_valid;
  logic [LANES-1:0][WORD_W-1:0]  hub_data;
  logic [LANES-1:0]              hub_sop;
  logic [LANES-1:0]              hub_eop;
  logic [LANES-1:0][BYTES_W-1:0] hub_bytes;
  logic [LANES-1:0][LANES-1:0]   select;
  logic [LANES-1:0]              active;

  // register bank words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hub_valid <= '0;
    end else begin
      hub_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    hub_data <= bank_data;
    hub_sop <= bank_sop;
    hub_eop <= bank_eop;
    hub_bytes <= bank_bytes;
  end

  // select per lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic              pick_valid;
    logic [WORD_W-1:0] pick_data;
    logic              pick_sop;
    logic              pick_eop;
    logic [BYTES_W-1:0] pick_bytes;

    // Load a route in the cycle before the frame's first word reaches the hub, and drop it after the last word.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active[l] <= 1'b0;
        select[l] <= '0;
      end else if (route_valid[l]) begin
        active[l] <= 1'b1;
        for (int b = 0; b < LANES; b++) begin
          select[l][b] <= (route_bank[l] == 3'(b));
        end
      end else if (pick_valid && pick_eop) begin
        active[l] <= 1'b0;
      end
    end

    // pick the bank word
    always_comb begin
      pick_valid = 1'b0;
      pick_data = '0;
      pick_sop = 1'b0;
      pick_eop = 1'b0;
      pick_bytes = '0;
      for (int b = 0; b < LANES; b++) begin
        pick_valid = pick_valid | (select[l][b] & hub_valid[b]);
        pick_data = pick_data | ({WORD_W{select[l][b]}} & hub_data[b]);
        pick_sop = pick_sop | (select[l][b] & hub_sop[b]);
        pick_eop = pick_eop | (select[l][b] & hub_eop[b]);
        pick_bytes = pick_bytes | ({BYTES_W{select[l][b]}} & hub_bytes[b]);
      end
      pick_valid = pick_valid & active[l];
    end

    assign lane_valid[l] = pick_valid;
    assign lane_data[l] = pick_data;
    assign lane_sop[l] = pick_sop;
    assign lane_eop[l] = pick_eop;
    assign lane_bytes[l] = pick_bytes;
  end

endmodule
