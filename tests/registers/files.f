+define+FUNCTIONAL
rtl/bdu_pkg.sv
rtl/bdu_sync.sv
rtl/bdu_registers.sv
tests/registers/bdu_registers_tb.sv
