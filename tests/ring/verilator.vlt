`verilator_config
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/mie_ring.sv" -match "*'status'*"
