# ==============================================================================
# proof_launch_not_held.sed    Bad status crossing: launch cleared by core reset
# ==============================================================================

# Makes the launch register of tnr_status_sync clear on the core reset alone, so
# that it follows the load term while the synchronizer of presetn reads low.
/if (restart) begin/{
    N
    s/if (restart) begin\(\n *launch_q <= \)/if (rst) begin\1/
}
