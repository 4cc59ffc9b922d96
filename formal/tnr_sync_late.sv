// ==============================================================================
// tnr_sync_late.sv    Two-flop synchronizer that may sample late
// ==============================================================================

// The proof reads this module in place of the RTL synchronizer of the same name.
// When its input has just changed, the first stage may keep its old value for
// one edge, as a metastable flop that settles back would, but never at two
// edges in a row.
module tnr_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst,
    input  logic d,
    output logic q
);

    logic [1:0] sync_q;
    logic       late_q;
    logic       hold;

    // Left undriven, so the formal flow makes it free in every step
    (* anyseq *) logic late;

    assign hold = late & ~late_q & (d != sync_q[0]);

    always_ff @(posedge clk) begin
        if (rst) begin
            sync_q <= {2{RESET_VALUE}};
            late_q <= 1'b0;
        end else begin
            sync_q <= {sync_q[0], hold ? sync_q[0] : d};
            late_q <= hold;
        end
    end

    assign q = sync_q[1];

endmodule
