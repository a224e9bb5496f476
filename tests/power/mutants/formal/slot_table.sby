[tasks]
induction

[options]
mode prove
multiclock on
depth 3

[engines]
smtbmc yices

[script]
read_slang --top slot_table_miter sg13g2_slgcp_1.sv clock_gate.sv slot_table.sv mutant/clock_gate.sv mutant/slot_table.sv slot_table_miter.sv
prep -top slot_table_miter

[files]
$REFERENCE_RTL/clock_gate.sv
$REFERENCE_RTL/slot_table.sv
mutant/ $MUTANT_COPY/
tests/power/mutants/formal/sg13g2_slgcp_1.sv
tests/power/mutants/formal/slot_table_miter.sv
