// ==============================================================================
// tnr_status_reset.sv    Status crossing recovery after a reset
// ==============================================================================

module tnr_status_reset #(
    parameter int MIN_CLK_EDGES    = 1,
    parameter int MAX_CLK_EDGES    = 6,
    parameter bit OPERATING        = 1'b0,
    parameter int RESET_EDGES      = 4,
    parameter int HIGH_EDGES       = 0,
    parameter bit CORE_RESET       = 1'b0,
    parameter int CORE_RESET_EDGES = 8,
    parameter int LOAD_EDGES       = 0,
    parameter int FRESH_EDGES      = 0,
    parameter int EARLIEST_EDGE    = 0,
    parameter int REQUEST_EDGES    = 0,
    parameter int BOUND_CLK        = 0,
    parameter int BOUND_PCLK       = 0,
    parameter int BOUND_FLOOR      = 0,
    parameter bit CLEAN_START      = 1'b0,
    parameter bit FIRST_SNAPSHOT   = 1'b0,
    parameter bit CLEARED          = 1'b0,
    parameter bit STALE_COVER      = 1'b0,
    parameter bit NO_LOW_REQUEST   = 1'b0,
    parameter bit POWER_UP         = 1'b0
) (
    (* gclk *) input logic gclk,
    input  logic        clk,
    input  logic        pclk,
    input  logic        fall_request,
    input  logic        release_request,
    input  logic        core_fall_request,
    input  logic        core_release_request,
    input  logic        configured,
    input  logic        idle,
    input  logic [7:0]  started,
    input  logic [15:0] frames,
    output logic        status_configured,
    output logic        status_idle,
    output logic [7:0]  status_started,
    output logic [15:0] status_frames
);

    // --------------------------------------------------------------------------
    // Unit
    // --------------------------------------------------------------------------

    logic presetn;
    logic prst;
    logic prst_hs;
    logic rst_n;
    logic rst;
    logic rst_hs;
    logic apb_released;

    tnr_reset_sync u_prst_sync (
        .clk   (pclk),
        .rst_n (presetn),
        .rst_hs(prst_hs),
        .rst   (prst)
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

    if (CORE_RESET) begin : g_core_reset
        tnr_reset_sync u_rst_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .rst_hs(rst_hs),
            .rst   (rst)
        );
    end else begin : g_core_running
        assign rst    = 1'b0;
        assign rst_hs = 1'b0;
    end

    // Connected by name, so the same checker takes the unit with or without the
    // apb_released input (release 1.3 and the releases before it).
    tnr_status_sync u_status_sync (.*);

    // --------------------------------------------------------------------------
    // Clocks
    // --------------------------------------------------------------------------

    logic clk_edge;
    logic pclk_edge;

    tnr_clock_ratio #(
        .MIN_CLK_EDGES(MIN_CLK_EDGES),
        .MAX_CLK_EDGES(MAX_CLK_EDGES),
        .OPERATING    (OPERATING)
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

    // Each pin is high, then low, then high for good. The first phase may be
    // empty, because the fallen flags start arbitrary. With both pins, neither
    // is released before the other has fallen, so the two resets overlap.
    logic       fallen_q;
    logic       released_q = 1'b0;
    logic       presetn_past = 1'b1;
    logic [2:0] low_edges = '0;
    logic [2:0] high_edges = '0;
    logic       core_fallen;
    logic       core_released;

    assign presetn = ~fallen_q | released_q;

    always_ff @(posedge gclk) begin
        if (fall_request && high_edges >= 3'(HIGH_EDGES)) begin
            fallen_q <= 1'b1;
        end
        if (fallen_q && core_fallen && release_request && low_edges >= 3'(RESET_EDGES)) begin
            released_q <= 1'b1;
        end
        if (pclk_edge && !presetn_past && low_edges < 3'(RESET_EDGES)) begin
            low_edges <= low_edges + 3'd1;
        end
        if (pclk_edge && !fallen_q && high_edges < 3'(HIGH_EDGES)) begin
            high_edges <= high_edges + 3'd1;
        end
        presetn_past <= presetn;
    end

    if (CORE_RESET) begin : g_core_pin
        logic       core_fallen_q;
        logic       core_released_q = 1'b0;
        logic       rst_n_past = 1'b1;
        logic [3:0] core_low_edges = '0;

        assign rst_n         = ~core_fallen_q | core_released_q;
        assign core_fallen   = core_fallen_q;
        assign core_released = core_released_q;

        always_ff @(posedge gclk) begin
            if (core_fall_request) begin
                core_fallen_q <= 1'b1;
            end
            if (core_fallen_q && fallen_q && core_release_request
                    && core_low_edges >= 4'(CORE_RESET_EDGES)) begin
                core_released_q <= 1'b1;
            end
            if (clk_edge && !rst_n_past && core_low_edges < 4'(CORE_RESET_EDGES)) begin
                core_low_edges <= core_low_edges + 4'd1;
            end
            rst_n_past <= rst_n;
        end
    end else begin : g_core_pin_high
        assign rst_n         = 1'b1;
        assign core_fallen   = 1'b1;
        assign core_released = 1'b1;
    end

    // Both pins high for good, seen from the next step
    logic released_past = 1'b0;

    always_ff @(posedge gclk) begin
        released_past <= released_q & core_released;
    end

    // --------------------------------------------------------------------------
    // Loads
    // --------------------------------------------------------------------------

    logic take_past;
    logic load_past;
    logic prst_past;
    logic request_past;
    logic status_load;
    logic snapshot_load;
    logic request_rise;

    always_ff @(posedge gclk) begin
        take_past    <= u_status_sync.take;
        load_past    <= u_status_sync.load;
        prst_past    <= prst;
        request_past <= u_status_sync.req_q;
    end

    assign status_load   = pclk_edge & ~prst_past & take_past;
    assign snapshot_load = clk_edge & load_past;
    assign request_rise  = clk_edge & u_status_sync.req_q & ~request_past & released_past;

    // --------------------------------------------------------------------------
    // Edges after the later release
    // --------------------------------------------------------------------------

    logic [4:0] pclk_count_q = '0;
    logic [4:0] pclk_count;
    logic [4:0] clk_count_q = '0;
    logic [4:0] clk_count;
    logic [3:0] deadline_count_q = '0;
    logic [3:0] deadline_count;

    assign pclk_count     = pclk_count_q + 5'(pclk_edge && released_past && pclk_count_q != '1);
    assign clk_count      = clk_count_q + 5'(clk_edge && released_past && clk_count_q != '1);
    assign deadline_count = deadline_count_q
                          + 4'(pclk_edge && clk_count_q >= 5'(BOUND_CLK) && deadline_count_q != '1);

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
    logic requested_q = 1'b0;
    logic requested;

    assign first_load = status_load & released_past & ~loaded_q;
    assign loaded     = loaded_q | first_load;
    assign requested  = requested_q | request_rise;

    // A snapshot is fresh if the core took it after the later release.
    logic snapshot_fresh_q = 1'b0;
    logic snapshot_fresh;
    logic status_fresh_q = 1'b0;
    logic status_fresh;

    assign snapshot_fresh = snapshot_load ? released_past : snapshot_fresh_q;

    always_comb begin
        status_fresh = status_fresh_q;
        if (pclk_edge && prst_past) begin
            status_fresh = 1'b0;
        end else if (status_load) begin
            status_fresh = snapshot_fresh_q;
        end
    end

    always_ff @(posedge gclk) begin
        loaded_q         <= loaded;
        requested_q      <= requested;
        snapshot_fresh_q <= snapshot_fresh;
        status_fresh_q   <= status_fresh;
    end

    // --------------------------------------------------------------------------
    // Clean start
    // --------------------------------------------------------------------------

    // The idle state after both resets, with the pins high. A trace from it is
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
                assume (u_apb_release_sync.sync_q == 2'b11);
                assume (u_status_sync.u_req_sync.sync_q == 2'b00 && !u_status_sync.ack_q);
                assume (u_status_sync.u_ack_sync.sync_q == 2'b00 && u_status_sync.quiet_q == '0);
                assume (!u_status_sync.req_q && !u_status_sync.launch_q);
            end
        end
    end

    // Power-up: every flop arbitrary, with the reset pins low from the first step
    if (POWER_UP) begin : g_power_up
        always_comb begin
            if (first_step) begin
                assume (!presetn);
                assume (!rst_n || !CORE_RESET);
            end
        end
    end

    // --------------------------------------------------------------------------
    // Properties
    // --------------------------------------------------------------------------

    // Each check and its cover are enabled by a nonzero parameter. The bound is
    // the later of the BOUND_PCLK-th pclk edge after the BOUND_CLK-th clk edge
    // and the BOUND_FLOOR-th pclk edge, all counted after the later release.
    if (BOUND_PCLK > 0) begin : g_bound
        always_comb begin
            if (deadline_count >= 4'(BOUND_PCLK) && pclk_count >= 5'(BOUND_FLOOR)) begin
                a_bound: assert (loaded);
            end
        end
    end

    // Each term of the bound is reached, the floor where clk is fast
    if (BOUND_PCLK > 0 && BOUND_FLOOR == 0) begin : g_bound_cover
        always_comb begin
            c_bound: cover (first_load && deadline_count == 4'(BOUND_PCLK));
        end
    end

    if (BOUND_PCLK > 0 && BOUND_FLOOR > 0) begin : g_floor_cover
        always_comb begin
            c_floor: cover (first_load && pclk_count == 5'(BOUND_FLOOR) && deadline_count > 4'(BOUND_PCLK));
        end
    end

    if (LOAD_EDGES > 0) begin : g_loaded
        always_comb begin
            if (pclk_count >= 5'(LOAD_EDGES)) begin
                a_loaded: assert (loaded);
            end
            c_loaded: cover (first_load && pclk_count == 5'(LOAD_EDGES));
        end
    end

    if (EARLIEST_EDGE > 0) begin : g_earliest
        always_comb begin
            if (first_load) begin
                a_earliest: assert (pclk_count >= 5'(EARLIEST_EDGE));
            end
            c_earliest: cover (first_load && pclk_count == 5'(EARLIEST_EDGE));
        end
    end

    if (FRESH_EDGES > 0) begin : g_fresh
        always_comb begin
            if (pclk_count >= 5'(FRESH_EDGES)) begin
                a_fresh: assert (status_fresh);
            end
            c_fresh: cover (status_fresh && !status_fresh_q && pclk_count == 5'(FRESH_EDGES));
        end
    end

    if (REQUEST_EDGES > 0) begin : g_request
        always_comb begin
            if (clk_count >= 5'(REQUEST_EDGES)) begin
                a_request: assert (requested);
            end
            c_request: cover (request_rise && clk_count == 5'(REQUEST_EDGES));
        end
    end

    if (FIRST_SNAPSHOT) begin : g_first_snapshot
        always_comb begin
            if (first_load) begin
                a_first_fresh: assert (snapshot_fresh_q);
            end
        end
    end

    // STATUS reads 0 from the first pclk edge after the APB reset until the
    // first load.
    if (CLEARED) begin : g_cleared
        always_comb begin
            if (released_past && pclk_count != '0 && !loaded) begin
                a_cleared: assert ({status_frames, status_started, status_idle, status_configured} == '0);
            end
        end
    end

    // No request follows a snapshot that the core loaded while its synchronizer
    // read the APB reset pin low. A snapshot loaded before the first step is
    // not judged.
    if (NO_LOW_REQUEST) begin : g_no_low_request
        logic apb_released_past;
        logic snapshot_low_q = 1'b0;
        logic snapshot_low;
        logic request_up;

        always_ff @(posedge gclk) begin
            apb_released_past <= apb_released;
            snapshot_low_q    <= snapshot_low;
        end

        assign snapshot_low = snapshot_load ? ~apb_released_past : snapshot_low_q;
        assign request_up   = clk_edge & u_status_sync.req_q & ~request_past;

        always_comb begin
            if (request_up) begin
                a_low_request: assert (!snapshot_low);
            end
        end
    end

    // A stale first load, reachable before release 1.3
    if (STALE_COVER) begin : g_stale_cover
        always_comb begin
            c_first_stale: cover (first_load && !snapshot_fresh_q);
        end
    end

endmodule
