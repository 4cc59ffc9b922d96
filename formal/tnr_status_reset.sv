// ==============================================================================
// tnr_status_reset.sv    Status crossing recovery after an APB reset
// ==============================================================================

module tnr_status_reset #(
    parameter int CLK_EDGES      = 5,
    parameter int RESET_EDGES    = 4,
    parameter int HIGH_EDGES     = 0,
    parameter int LOAD_EDGES     = 6,
    parameter int FRESH_EDGES    = 12,
    parameter int BOUND_PCLK     = 9,
    parameter int BOUND_CLK      = 8,
    parameter bit CLEAN_START    = 1'b0,
    parameter bit FIRST_SNAPSHOT = 1'b0
) (
    (* gclk *) input logic gclk,
    input  logic        clk,
    input  logic        pclk,
    input  logic        fall_request,
    input  logic        release_request,
    input  logic        configured,
    input  logic        idle,
    input  logic [7:0]  started,
    input  logic [15:0] frames,
    output logic        status_configured,
    output logic        status_idle,
    output logic [7:0]  status_started,
    output logic [15:0] status_frames
);

    // The pclk side leaves reset at the third pclk edge after the release, and a
    // request is sampled, seen and taken at the next three.
    localparam int EARLIEST_EDGE = 6;

    // --------------------------------------------------------------------------
    // Unit
    // --------------------------------------------------------------------------

    logic presetn;
    logic prst;
    logic prst_hs;

    tnr_reset_sync u_prst_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .rst_hs(prst_hs),
        .rst   (prst)
    );

    tnr_status_sync u_status_sync (
        .clk              (clk),
        .rst              (1'b0),
        .rst_hs           (1'b0),
        .configured       (configured),
        .idle             (idle),
        .started          (started),
        .frames           (frames),
        .pclk             (pclk),
        .prst             (prst),
        .prst_hs          (prst_hs),
        .status_configured(status_configured),
        .status_idle      (status_idle),
        .status_started   (status_started),
        .status_frames    (status_frames)
    );

    // --------------------------------------------------------------------------
    // Clocks
    // --------------------------------------------------------------------------

    // Each flop of the unit shows its new value in the step of its clock edge
    // and sampled its inputs one step before, so every sample below is taken
    // through a register of the formal clock.
    logic clk_past  = 1'b1;
    logic pclk_past = 1'b1;
    logic clk_edge;
    logic pclk_edge;

    always_ff @(posedge gclk) begin
        clk_past  <= clk;
        pclk_past <= pclk;
    end

    assign clk_edge  = clk & ~clk_past;
    assign pclk_edge = pclk & ~pclk_past;

    // Ratio, full at the start to let the first pclk edge come at once
    logic [3:0] clk_edges = 4'(CLK_EDGES);

    always_ff @(posedge gclk) begin
        if (pclk_edge) begin
            clk_edges <= '0;
        end else if (clk_edge && clk_edges < 4'(CLK_EDGES)) begin
            clk_edges <= clk_edges + 4'd1;
        end
    end

    always_comb begin
        assume (!(clk_edge && pclk_edge));
        if (pclk_edge) begin
            assume (clk_edges >= 4'(CLK_EDGES));
        end
    end

    // --------------------------------------------------------------------------
    // APB reset pin
    // --------------------------------------------------------------------------

    // The pin is high, then low, then high for good. The first phase may be
    // empty, because fallen_q starts arbitrary.
    logic       fallen_q;
    logic       released_q = 1'b0;
    logic       presetn_past = 1'b1;
    logic       released_past = 1'b0;
    logic [2:0] low_edges = '0;
    logic [2:0] high_edges = '0;

    assign presetn = ~fallen_q | released_q;

    always_ff @(posedge gclk) begin
        if (fall_request && high_edges >= 3'(HIGH_EDGES)) begin
            fallen_q <= 1'b1;
        end
        if (fallen_q && release_request && low_edges >= 3'(RESET_EDGES)) begin
            released_q <= 1'b1;
        end
        if (pclk_edge && !presetn_past && low_edges < 3'(RESET_EDGES)) begin
            low_edges <= low_edges + 3'd1;
        end
        if (pclk_edge && !fallen_q && high_edges < 3'(HIGH_EDGES)) begin
            high_edges <= high_edges + 3'd1;
        end
        presetn_past  <= presetn;
        released_past <= released_q;
    end

    // --------------------------------------------------------------------------
    // Loads
    // --------------------------------------------------------------------------

    logic take_past;
    logic load_past;
    logic prst_past;
    logic status_load;
    logic snapshot_load;

    always_ff @(posedge gclk) begin
        take_past <= u_status_sync.take;
        load_past <= u_status_sync.load;
        prst_past <= prst;
    end

    assign status_load   = pclk_edge & ~prst_past & take_past;
    assign snapshot_load = clk_edge & load_past;

    // --------------------------------------------------------------------------
    // Edges after the release
    // --------------------------------------------------------------------------

    logic [4:0] pclk_count_q = '0;
    logic [4:0] pclk_count;
    logic [3:0] clk_count_q = '0;
    logic [3:0] clk_count;
    logic [3:0] deadline_count_q = '0;
    logic [3:0] deadline_count;

    assign pclk_count     = pclk_count_q + 5'(pclk_edge && released_past && pclk_count_q != '1);
    assign clk_count      = clk_count_q + 4'(clk_edge && released_past && clk_count_q != '1);
    assign deadline_count = deadline_count_q
                          + 4'(pclk_edge && clk_count_q >= 4'(BOUND_CLK) && deadline_count_q != '1);

    always_ff @(posedge gclk) begin
        pclk_count_q     <= pclk_count;
        clk_count_q      <= clk_count;
        deadline_count_q <= deadline_count;
    end

    // --------------------------------------------------------------------------
    // Snapshot tags
    // --------------------------------------------------------------------------

    logic loaded_q = 1'b0;
    logic loaded;
    logic first_load;

    assign first_load = status_load & released_past & ~loaded_q;
    assign loaded     = loaded_q | first_load;

    // A snapshot is fresh if the core took it after the release, and recent if
    // it took it after the pin fell.
    logic fallen_past = 1'b0;
    logic snapshot_fresh_q = 1'b0;
    logic snapshot_fresh;
    logic snapshot_recent_q = 1'b0;
    logic snapshot_recent;
    logic status_fresh_q = 1'b0;
    logic status_fresh;

    assign snapshot_fresh  = snapshot_load ? released_past : snapshot_fresh_q;
    assign snapshot_recent = snapshot_load ? fallen_past : snapshot_recent_q;

    always_comb begin
        status_fresh = status_fresh_q;
        if (pclk_edge && prst_past) begin
            status_fresh = 1'b0;
        end else if (status_load) begin
            status_fresh = snapshot_fresh_q;
        end
    end

    always_ff @(posedge gclk) begin
        loaded_q          <= loaded;
        fallen_past       <= fallen_q;
        snapshot_fresh_q  <= snapshot_fresh;
        snapshot_recent_q <= snapshot_recent;
        status_fresh_q    <= status_fresh;
    end

    // --------------------------------------------------------------------------
    // Clean start
    // --------------------------------------------------------------------------

    // The idle state after both resets, with the pin high. A trace from it is
    // reachable in the block.
    logic first_step = 1'b1;

    always_ff @(posedge gclk) begin
        first_step <= 1'b0;
    end

    if (CLEAN_START) begin : g_clean_start
        always_comb begin
            if (first_step) begin
                assume (!fallen_q);
                assume (u_prst_sync.u_sync.sync_q == 2'b11 && !u_prst_sync.delay_q);
                assume (u_status_sync.u_req_sync.sync_q == 2'b00 && !u_status_sync.ack_q);
                assume (u_status_sync.u_ack_sync.sync_q == 2'b00 && u_status_sync.quiet_q == '0);
                assume (!u_status_sync.req_q && !u_status_sync.launch_q);
            end
        end
    end

    // --------------------------------------------------------------------------
    // Properties
    // --------------------------------------------------------------------------

    // The deadline is the ninth pclk edge after the eighth clk edge after the
    // release. With steady clocks it comes no later than nine pclk periods and
    // eight clk periods after the release.
    always_comb begin
        if (deadline_count >= 4'(BOUND_PCLK)) begin
            a_bound: assert (loaded);
        end
        if (pclk_count >= 5'(LOAD_EDGES)) begin
            a_loaded: assert (loaded);
        end
        if (first_load) begin
            a_earliest: assert (pclk_count >= 5'(EARLIEST_EDGE));
        end
        if (pclk_count >= 5'(FRESH_EDGES)) begin
            a_fresh: assert (status_fresh);
        end
    end

    if (FIRST_SNAPSHOT) begin : g_first_snapshot
        always_comb begin
            if (first_load) begin
                a_first_recent: assert (snapshot_recent_q);
            end
        end
    end

    always_comb begin
        c_first_load: cover (first_load && pclk_count == 5'(LOAD_EDGES));
        c_first_stale: cover (first_load && !snapshot_recent_q);
        c_fresh_last: cover (status_fresh && !status_fresh_q && pclk_count == 5'(FRESH_EDGES));
    end

endmodule
