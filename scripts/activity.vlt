`verilator_config

// toggles of the engine alone
coverage_off -file "*mie_tb*"
coverage_off -file "*activity_*"
