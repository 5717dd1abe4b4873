[tasks]
slot0 proof
slot7 proof
taps20 proof
r35 fault
r38 fault

[options]
proof: mode prove
proof: depth 2
fault: mode bmc
r35: depth 100
r38: depth 80
multiclock on

# Without the invariants a check at every step takes the solver too long, so
# the fault tasks check only the last step of a trace long enough for each
# fault. The clock can stop at any step, so a difference, once there, stays.
# The solver's time changes by a factor of ten or more with these depths.
# A fault that the last step does not show leaves the solver searching, so
# a time-out, which is no FAIL, stands for a fault not caught.
r35: skip 99
r38: skip 79
fault: timeout 300

[engines]
proof: smtbmc --stbv yices
fault: smtbmc --nounroll yices

[script]
slot0: read_slang --top window_miter -G SLOT=0 -f sources.f
slot7: read_slang --top window_miter -G SLOT=7 -f sources.f
taps20: read_slang --top window_miter -G SLOT=3 -G FINE_TAPS=20 -f sources.f
r35: read_slang --top window_miter -G SLOT=0 -G INVARIANTS=0 -f sources.f
r38: read_slang --top window_miter -G SLOT=7 -G INVARIANTS=0 -f sources.f
prep -top window_miter

[file sources.f]
cwbf_clock_gate.sv
cwbf_phase_gates.sv
cwbf_packer.sv
cwbf_serializer.sv
clock_gate_cell.sv
packer_reference.sv
serializer_reference.sv
window_miter.sv

[files]
rtl/cwbf_clock_gate.sv
rtl/cwbf_phase_gates.sv
~r38: rtl/cwbf_packer.sv
~r35: rtl/cwbf_serializer.sv
r38: cwbf_packer.sv ${WINDOW_SOURCE}/r38/cwbf_packer.sv
r35: cwbf_serializer.sv ${WINDOW_SOURCE}/r35/cwbf_serializer.sv
formal/clock_gate_cell.sv
formal/packer_reference.sv
formal/serializer_reference.sv
formal/window_miter.sv
