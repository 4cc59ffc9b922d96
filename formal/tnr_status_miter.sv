// ==============================================================================
// tnr_status_miter.sv    Status crossing against a changed copy
// ==============================================================================

module tnr_status_miter #(
    parameter int MIN_CLK_EDGES    = 1,
    parameter int MAX_CLK_EDGES    = 6,
    parameter int RESET_EDGES      = 4,
    parameter int CORE_RESET_EDGES = 8,
    parameter bit READABLE_ONLY    = 1'b0
) (
    (* gclk *) input logic gclk,
    input  logic        clk,
    input  logic        pclk,
    input  logic        presetn,
    input  logic        rst_n,
    input  logic        configured,
    input  logic        idle,
    input  logic [7:0]  started,
    input  logic [15:0] frames,
    input  logic        ack_late,
    input  logic        req_late
);

    // --------------------------------------------------------------------------
    // Shared synchronizers
    // --------------------------------------------------------------------------

    logic prst;
    logic prst_hs;
    logic rst;
    logic rst_hs;
    logic apb_released;

    tnr_reset_sync u_prst_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .rst_hs(prst_hs),
        .rst   (prst)
    );

    tnr_reset_sync u_rst_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst_hs(rst_hs),
        .rst   (rst)
    );

    // Core copy of the APB reset pin, as in the configuration crossing
    tnr_sync #(
        .RESET_VALUE(1'b0)
    ) u_apb_release_sync (
        .clk(clk),
        .rst(1'b0),
        .d  (presetn),
        .q  (apb_released)
    );

    // --------------------------------------------------------------------------
    // Two copies
    // --------------------------------------------------------------------------

    logic [25:0] status_reference;
    logic [25:0] status_changed;

    tnr_status_sync u_reference (
        .clk              (clk),
        .rst              (rst),
        .rst_hs           (rst_hs),
        .apb_released     (apb_released),
        .configured       (configured),
        .idle             (idle),
        .started          (started),
        .frames           (frames),
        .pclk             (pclk),
        .prst             (prst),
        .prst_hs          (prst_hs),
        .status_configured(status_reference[0]),
        .status_idle      (status_reference[1]),
        .status_started   (status_reference[9:2]),
        .status_frames    (status_reference[25:10])
    );

    tnr_status_sync_changed u_changed (
        .clk              (clk),
        .rst              (rst),
        .rst_hs           (rst_hs),
        .apb_released     (apb_released),
        .configured       (configured),
        .idle             (idle),
        .started          (started),
        .frames           (frames),
        .pclk             (pclk),
        .prst             (prst),
        .prst_hs          (prst_hs),
        .status_configured(status_changed[0]),
        .status_idle      (status_changed[1]),
        .status_started   (status_changed[9:2]),
        .status_frames    (status_changed[25:10])
    );

    // The copies start in one arbitrary state. A register left out of this list
    // starts free in each copy, which can only make the proof fail.
    logic first_step = 1'b1;

    always_ff @(posedge gclk) begin
        first_step <= 1'b0;
    end

    always_comb begin
        if (first_step) begin
            assume (u_reference.req_q == u_changed.req_q);
            assume (u_reference.ack_q == u_changed.ack_q);
            assume (u_reference.quiet_q == u_changed.quiet_q);
            assume (u_reference.launch_q == u_changed.launch_q);
            assume (u_reference.status_xdata_q == u_changed.status_xdata_q);
            assume (u_reference.status_q == u_changed.status_q);
            assume (u_reference.u_ack_sync.sync_q == u_changed.u_ack_sync.sync_q);
            assume (u_reference.u_ack_sync.late_q == u_changed.u_ack_sync.late_q);
            assume (u_reference.u_req_sync.sync_q == u_changed.u_req_sync.sync_q);
            assume (u_reference.u_req_sync.late_q == u_changed.u_req_sync.late_q);
        end
    end

    // A synchronizer that settles late does so in both copies, since its outcome
    // belongs to the input and not to the logic behind it.
    assign u_reference.u_ack_sync.late = ack_late;
    assign u_changed.u_ack_sync.late   = ack_late;
    assign u_reference.u_req_sync.late = req_late;
    assign u_changed.u_req_sync.late   = req_late;

    // --------------------------------------------------------------------------
    // Clocks
    // --------------------------------------------------------------------------

    logic clk_edge;
    logic pclk_edge;

    tnr_clock_ratio #(
        .MIN_CLK_EDGES(MIN_CLK_EDGES),
        .MAX_CLK_EDGES(MAX_CLK_EDGES)
    ) u_clocks (
        .gclk     (gclk),
        .clk      (clk),
        .pclk     (pclk),
        .clk_edge (clk_edge),
        .pclk_edge(pclk_edge)
    );

    // --------------------------------------------------------------------------
    // Reset pins
    // --------------------------------------------------------------------------

    // Both pins are low at power-up. Each may rise and fall again at any time,
    // any number of times, but only after its own clock has sampled it low at
    // least its minimum number of edges. An edge samples the pin's value of the
    // step before.
    logic       presetn_past = 1'b0;
    logic       rst_n_past = 1'b0;
    logic [2:0] low_edges_q = '0;
    logic [2:0] low_edges;
    logic [3:0] core_low_edges_q = '0;
    logic [3:0] core_low_edges;

    always_comb begin
        low_edges      = '0;
        core_low_edges = '0;
        if (!presetn_past) begin
            low_edges = low_edges_q + 3'(pclk_edge && low_edges_q < 3'(RESET_EDGES));
        end
        if (!rst_n_past) begin
            core_low_edges = core_low_edges_q + 4'(clk_edge && core_low_edges_q < 4'(CORE_RESET_EDGES));
        end
    end

    always_ff @(posedge gclk) begin
        presetn_past     <= presetn;
        rst_n_past       <= rst_n;
        low_edges_q      <= low_edges;
        core_low_edges_q <= core_low_edges;
    end

    always_comb begin
        if (!presetn_past && low_edges < 3'(RESET_EDGES)) begin
            assume (!presetn);
        end
        if (!rst_n_past && core_low_edges < 4'(CORE_RESET_EDGES)) begin
            assume (!rst_n);
        end
    end

    // --------------------------------------------------------------------------
    // Properties
    // --------------------------------------------------------------------------

    // With READABLE_ONLY, STATUS is compared only while the APB reset pin is high
    // and the pclk side is out of reset, so that a read can be answered.
    always_comb begin
        if (!READABLE_ONLY || (presetn && !prst_hs)) begin
            a_equal: assert (status_reference == status_changed);
        end
    end

endmodule
