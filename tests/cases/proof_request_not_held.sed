# ==============================================================================
# proof_request_not_held.sed    Bad status crossing: request free in APB reset
# ==============================================================================

# Makes the request register of tnr_status_sync clear on the core reset alone,
# so that a request in flight when presetn falls is still taken after it.
/assign restart_hs/s/ | ~apb_released//
