# Registers that the abort clears, with the value each is cleared to
u_capture.active_q   0
u_wipeoff.setup_q    0
u_wipeoff.stream_q   0
u_fft.restart        1
u_peak.rd_req        0
u_peak.sending       0
