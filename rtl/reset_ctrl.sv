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
  output logic [NUM_MEMBERS-1:0] rst_egress_n,
  output logic [NUM_MEMBERS-1:0] rst_ingress_n,
  output logic [NUM_MEMBERS-1:0] rst_stage_n,
  output logic                   rst_stamper_n,
  output logic                   rst_release_n,
  output logic                   rst_crossbar_n,
  output logic                   rst_replay_n,
  output logic                   rst_regs_n,
  output logic                   prst_n,
  output logic                   apb_rst_core_n,
  output logic                   apb_rst_early_n,
  output logic                   core_in_reset_pclk
);

  // Use five stages on every chain, so that placement can spread a chain to the outer lanes, about 1 mm
  // from the controller, at well under 500 um a stage. Every chain keeps the same depth, so that every
  // domain still leaves reset in the same cycle.
  localparam int RESET_PIPE = 5;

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
  // apart in synthesis so that each can be placed toward its user. A
  // partition holds the last stage of its own chain.
  for (genvar i = 0; i < NUM_MEMBERS; i++) begin : g_member
    logic [RESET_PIPE-2:0] member_pipe;

    (* keep *)
    always_ff @(posedge clk) begin
      member_pipe <= {member_pipe[RESET_PIPE-3:0], core_rst_n};
    end

    assign rst_member_n[i] = member_pipe[RESET_PIPE-2];
  end

  // Give the top's units of each lane a chain of their own, and end it in one copy of the last stage
  // for each unit, so that no stage drives registers across the die.
  for (genvar i = 0; i < NUM_MEMBERS; i++) begin : g_lane
    logic [RESET_PIPE-2:0] lane_pipe;
    logic                  egress_q;
    logic                  ingress_q;
    logic                  stage_q;

    (* keep *)
    always_ff @(posedge clk) begin
      lane_pipe <= {lane_pipe[RESET_PIPE-3:0], core_rst_n};
    end

    (* keep *)
    always_ff @(posedge clk) begin
      egress_q <= lane_pipe[RESET_PIPE-2];
      ingress_q <= lane_pipe[RESET_PIPE-2];
      stage_q <= lane_pipe[RESET_PIPE-2];
    end

    assign rst_egress_n[i] = egress_q;
    assign rst_ingress_n[i] = ingress_q;
    assign rst_stage_n[i] = stage_q;
  end

  // split the hub's chain the same way
  logic [RESET_PIPE-2:0] hub_pipe;
  logic                  stamper_q;
  logic                  release_q;
  logic                  crossbar_q;
  logic                  replay_q;

  (* keep *)
  always_ff @(posedge clk) begin
    hub_pipe <= {hub_pipe[RESET_PIPE-3:0], core_rst_n};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stamper_q <= hub_pipe[RESET_PIPE-2];
    release_q <= hub_pipe[RESET_PIPE-2];
    crossbar_q <= hub_pipe[RESET_PIPE-2];
    replay_q <= hub_pipe[RESET_PIPE-2];
  end

  assign rst_stamper_n = stamper_q;
  assign rst_release_n = release_q;
  assign rst_crossbar_n = crossbar_q;
  assign rst_replay_n = replay_q;

  // chain for the port registers
  (* keep *)
  always_ff @(posedge clk) begin
    top_pipe <= {top_pipe[RESET_PIPE-2:0], core_rst_n};
  end

  assign rst_regs_n = top_pipe[RESET_PIPE-1];

  // reset the core half of the APB slave on either reset
  (* keep *)
  always_ff @(posedge clk) begin
    apb_pipe <= {apb_pipe[RESET_PIPE-2:0], core_rst_n && apb_core_sync_n};
  end

  assign apb_rst_core_n = apb_pipe[RESET_PIPE-1];

  // Take the second stage as well, the first one past the metastable edge.
  // The pclk half clears its request toggle at the first pclk edge of an APB
  // reset, and the core half must stop taking requests before that change
  // has crossed, which is well before the end of the chain.
  assign apb_rst_early_n = apb_pipe[1];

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
