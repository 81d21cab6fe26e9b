# Lock-up latches made transparent while their clock is high
s/^\( *\)DLL\(x[0-9]_ASAP7_75t_[A-Z]*\) \(scan_lockup[0-9]*\) /\1DHL\2 \3 /
