// ============================================================================
// tb_reset_request.svh
// Domain reset requests into the top-level reset block
// ============================================================================

// Returns supported = 0 for a domain whose request input the top level does
// not offer, so the case fails instead of passing without a reset.
task automatic drive_reset_request(input string domain, input bit level, output bit supported);
    supported = 1'b0;
endtask
