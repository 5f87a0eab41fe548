tests/scan/bdu_test_port_check.sv
tests/scan/bdu_test_port_check_tb.sv
