s/ahb_hresp     <= (state_next == PORT_ERROR_FIRST)/ahb_hresp     <= (state_next == PORT_WAIT) | (state_next == PORT_ERROR_FIRST)/
