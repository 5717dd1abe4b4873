[tasks]
prove proof mutant93
cover mutant93
odd proof
shift proof mutant93

[options]
proof: mode prove
cover: mode cover
cover: depth 20
multiclock on

[engines]
prove: abc scorr; pdr
odd: abc pdr
shift: abc pdr
cover: smtbmc z3

[script]
~shift: read_slang --top bank_ports_miter -f sources.f
shift: read_slang --top bank_ports_miter -G FREE_TEST_MODE=1 -f sources.f
prep -top bank_ports_miter

[file sources.f]
cwbf_sync.sv
cwbf_clock_gate.sv
cwbf_clkgen.sv
cwbf_phase_gates.sv
cwbf_packer.sv
cwbf_bank.sv
cwbf_sram_512x32.sv
cwbf_serializer.sv
cwbf_popcount.sv
cwbf_group_cfg.sv
cwbf_group.sv
cwbf_bank_mutant.sv
cwbf_group_mutant.sv
clock_gate_cell.sv
sram_pins.sv
bank_ports_miter.sv

[files]
rtl/cwbf_sync.sv
rtl/cwbf_clock_gate.sv
rtl/cwbf_clkgen.sv
rtl/cwbf_phase_gates.sv
rtl/cwbf_packer.sv
rtl/cwbf_bank.sv
rtl/cwbf_sram_512x32.sv
rtl/cwbf_serializer.sv
rtl/cwbf_popcount.sv
rtl/cwbf_group_cfg.sv
rtl/cwbf_group.sv
formal/clock_gate_cell.sv
formal/sram_pins.sv
formal/bank_ports_miter.sv
mutant93: cwbf_bank_mutant.sv ${MUTANT_SOURCE}/mutant93/cwbf_bank_mutant.sv
odd: cwbf_bank_mutant.sv ${MUTANT_SOURCE}/odd/cwbf_bank_mutant.sv
cwbf_group_mutant.sv ${MUTANT_SOURCE}/cwbf_group_mutant.sv
