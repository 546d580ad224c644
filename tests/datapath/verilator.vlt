`verilator_config
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/mie*.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mie_ring.sv" -match "*'status'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mie_read_path.sv" -match "*'tag_meta'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mie_write_path.sv" -match "*'tag_meta'*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/mie.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDPARAM -file "*/rtl/mie_mac.sv" -match "*LATENCY*"
