# lockup latches beside their scan_out buffers on the east edge
hold_latches_at_outputs
