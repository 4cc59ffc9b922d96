// ==============================================================================
// tnr_clock_ratio.sv    clk edges in each pclk period, for the proofs
// ==============================================================================

module tnr_clock_ratio #(
    parameter int MIN_CLK_EDGES = 1,
    parameter int MAX_CLK_EDGES = 6,
    parameter bit OPERATING     = 1'b0
) (
    input  logic gclk,
    input  logic clk,
    input  logic pclk,
    output logic clk_edge,
    output logic pclk_edge
);

    // Each flop of the unit shows its new value in the step of its clock edge
    // and sampled its inputs one step before, so every sample in the checkers
    // is taken through a register of the formal clock.
    logic clk_past  = 1'b1;
    logic pclk_past = 1'b1;

    always_ff @(posedge gclk) begin
        clk_past  <= clk;
        pclk_past <= pclk;
    end

    assign clk_edge  = clk & ~clk_past;
    assign pclk_edge = pclk & ~pclk_past;

    // clk edges in the current pclk period, arbitrary at the start
    logic [2:0] clk_edges;
    logic [2:0] phase_q;
    logic [2:0] period_min;
    logic [2:0] period_max;

    always_ff @(posedge gclk) begin
        if (pclk_edge) begin
            clk_edges <= '0;
            phase_q   <= phase_q + 3'd5;
        end else if (clk_edge) begin
            clk_edges <= clk_edges + 3'd1;
        end
    end

    // At the operating clocks a clk period is 8 ninths of a ns and a pclk period
    // 45. The phase is the time in ninths from the last clk edge to the pclk edge
    // that opened the period, which sets 5 or 6 edges for the period and moves
    // on by 45 (5 modulo 8), so the periods repeat a cycle of 45 edges in 8.
    always_comb begin
        if (OPERATING) begin
            period_min = (phase_q < 3'd3) ? 3'd5 : 3'd6;
            period_max = period_min;
        end else begin
            period_min = 3'(MIN_CLK_EDGES);
            period_max = 3'(MAX_CLK_EDGES);
        end
    end

    always_comb begin
        assume (!(clk_edge && pclk_edge));
        assume (clk_edges <= period_max);
        if (clk_edge) begin
            assume (clk_edges < period_max);
        end
        if (pclk_edge) begin
            assume (clk_edges >= period_min);
        end
    end

endmodule
