`verilator_config
// The SRAM model keeps the kit model's parameter list, one of which it does not use
lint_off -rule UNUSEDPARAM -file "*tb/fakeram_256x128.sv" -match "*corrupt_mem_on_X_p*"
