set utilization_target 62.0
set utilization_tolerance 2.0             ;# points either way, on the bank
set slvt_limit 35.0
set plain_channel_limit 12.0
set top_signal_layer(tlb_bank) M6
set top_signal_layer(tarpon_tlb) M7
set supply_pin_layer(tlb_bank) M6
set supply_pin_layer(tarpon_tlb) M9
