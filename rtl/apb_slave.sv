// APB3 slave with core clock crossing

module apb_slave (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  // Left unused, because this level falls up to two pclk edges after the
  // core leaves reset, and an access started then must be served. The core
  // half answers with an error while it is held in reset instead.
  input  logic        core_in_reset_pclk,
  input  logic        clk,
  input  logic        apb_rst_core_n,
  input  logic        apb_rst_early_n,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [11:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        cresp_valid,
  input  logic [31:0] cresp_rdata,
  input  logic        cresp_err
);

  logic        start;
  logic        setup_seen;
  logic        slverr;
  logic        waiting;
  logic        responding;
  logic        req_toggle;
  logic        hold_write;
  logic [9:0]  hold_word;
  logic [31:0] hold_wdata;
  logic        ack_sync;

  logic        req_sync;
  logic        req_seen;
  logic        new_request;
  logic        ack_toggle;
  logic        resp_err;
  logic [31:0] resp_rdata;

  // Start on psel alone, without penable, so that an access whose setup
  // phase fell on the last edge of the APB reset is still served.
  assign start = apb_psel && !waiting && !responding;

  // serve the APB transfer
  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      waiting <= 1'b0;
      responding <= 1'b0;
      req_toggle <= 1'b0;
      slverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (responding) begin
      responding <= 1'b0;
      slverr <= 1'b0;
    end else if (waiting) begin
      if (ack_sync == req_toggle) begin
        waiting <= 1'b0;
        responding <= 1'b1;
        slverr <= resp_err;
        apb_prdata <= resp_rdata;
      end
    end else if (start) begin
      waiting <= 1'b1;
      req_toggle <= !req_toggle;
    end
  end

  // note setup phases, also in reset
  always_ff @(posedge pclk) begin
    setup_seen <= apb_psel && !apb_penable;
  end

  // Complete an access with an error while the pclk half is in reset, but
  // never in the cycle after its setup phase. An access whose setup phase
  // fell on the last reset edge then waits and is served normally.
  assign apb_pready = responding || (!prst_n && !setup_seen);
  assign apb_pslverr = slverr || !prst_n;

  // hold the request while it crosses
  always_ff @(posedge pclk) begin
    if (start) begin
      hold_write <= apb_pwrite;
      hold_word <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Keep this synchronizer out of reset so that the core half can follow
  // the request toggle while it is held in reset.
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // take the request in the core clock
  assign new_request = req_sync != req_seen;

  // In reset, follow the request toggle and answer with an error, so that a
  // transfer caught by a core reset completes and both halves agree after it.
  // Issue nothing once an APB reset has reached the early stage, because the
  // toggle that the pclk half clears then is not a request, and the fields
  // held for it belong to the last access.
  always_ff @(posedge clk) begin
    if (!apb_rst_core_n) begin
      req_seen <= req_sync;
      ack_toggle <= req_sync;
      creq_valid <= 1'b0;
      resp_err <= 1'b1;
      resp_rdata <= 32'd0;
    end else begin
      req_seen <= req_sync;
      creq_valid <= new_request && apb_rst_early_n;
      if (cresp_valid && (ack_toggle != req_seen)) begin
        ack_toggle <= req_seen;
        resp_err <= cresp_err;
        resp_rdata <= cresp_rdata;
      end
    end
  end

  // Capture the held fields once the toggle has crossed. They need no
  // synchronizer because they have been stable for two clk edges by then.
  always_ff @(posedge clk) begin
    if (!apb_rst_core_n) begin
      creq_write <= 1'b0;
      creq_addr <= 12'd0;
      creq_wdata <= 32'd0;
    end else if (new_request) begin
      creq_write <= hold_write;
      creq_addr <= {hold_word, 2'b00};
      creq_wdata <= hold_wdata;
    end
  end

endmodule
