[tasks]
pdr
induction

[options]
mode prove
multiclock on
pdr: timeout 1200
induction: depth 3

[engines]
pdr: abc pdr
induction: smtbmc yices

[script]
pdr: read_slang --top obj_fifo_miter sync_2ff.sv reset_sync.sv sram_2p_256x32.sv obj_fifo.sv obj_fifo_unit.sv mutant/sync_2ff.sv mutant/reset_sync.sv mutant/sram_2p_256x32.sv mutant/obj_fifo.sv mutant/obj_fifo_unit.sv sram_2p_model.sv rm_ihpsg13_2p_256x32.sv obj_fifo_miter.sv
induction: read_slang -D RD_ACTIVE_FREE_RELATION --top obj_fifo_miter sync_2ff.sv reset_sync.sv sram_2p_256x32.sv obj_fifo.sv obj_fifo_unit.sv mutant/sync_2ff.sv mutant/reset_sync.sv mutant/sram_2p_256x32.sv mutant/obj_fifo.sv mutant/obj_fifo_unit.sv sram_2p_model.sv rm_ihpsg13_2p_256x32.sv obj_fifo_miter.sv
prep -top obj_fifo_miter

[files]
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sram_2p_256x32.sv
rtl/obj_fifo.sv
tests/mutants/obj_fifo_unit.sv
mutant/ $MUTANT_COPY/
tests/mutants/formal/sram_2p_model.sv
tests/mutants/formal/rm_ihpsg13_2p_256x32.sv
tests/mutants/formal/obj_fifo_miter.sv
