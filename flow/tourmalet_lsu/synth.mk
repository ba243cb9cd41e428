# tourmalet_lsu synthesis settings (included by config.mk)

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(LSU_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1176
export SYNTH_DONT_USE = *_ASAP7_75t_SL

