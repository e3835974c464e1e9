# functional constraints of the 150 MHz grade: eq_clk at 6.666 ns, everything else as at 137.5 MHz
set eq_clk_period 6.666
source [file join [file dirname [info script]] func.sdc]
unset eq_clk_period
