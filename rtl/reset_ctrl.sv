// Reset synchronizers and distribution

module reset_ctrl
  import llr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   test_mode,
  output logic [NUM_MEMBERS-1:0] rst_member_n,
  output logic                   rst_top_n,
  output logic                   prst_n,
  output logic                   apb_rst_core_n,
  output logic                   core_in_reset_pclk
);

  localparam int RESET_PIPE = 3;

  logic                  core_rst_n;
  logic                  apb_core_sync_n;
  logic [RESET_PIPE-1:0] top_pipe;
  logic [RESET_PIPE-1:0] apb_pipe;
  logic                  core_ready_pclk;

  // synchronize the asynchronous resets
  reset_sync u_core_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_apb_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_n)
  );

  reset_sync u_apb_core_sync (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_core_sync_n)
  );

  // Give every user its own chain of equal depth, and keep the chains
  // apart in synthesis so that each can be placed toward its user.
  for (genvar i = 0; i < NUM_MEMBERS; i++) begin : g_member
    logic [RESET_PIPE-1:0] member_pipe;

    (* keep *)
    always_ff @(posedge clk) begin
      member_pipe <= {member_pipe[RESET_PIPE-2:0], core_rst_n};
    end

    assign rst_member_n[i] = member_pipe[RESET_PIPE-1];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_pipe <= {top_pipe[RESET_PIPE-2:0], core_rst_n};
  end

  assign rst_top_n = top_pipe[RESET_PIPE-1];

  // reset the core half of the APB slave on either reset
  (* keep *)
  always_ff @(posedge clk) begin
    apb_pipe <= {apb_pipe[RESET_PIPE-2:0], core_rst_n && apb_core_sync_n};
  end

  assign apb_rst_core_n = apb_pipe[RESET_PIPE-1];

  // report the core reset state in the APB clock
  // Leave this synchronizer without reset so that it shows the core state
  // in the first cycles after an APB reset.
  sync_2ff u_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (top_pipe[RESET_PIPE-1]),
    .q     (core_ready_pclk)
  );

  assign core_in_reset_pclk = !core_ready_pclk;

endmodule
