# Keep the reset distribution registers apart (SYNTH_CANONICALIZE_TCL, Yosys).
#
# The spine registers each partition's core and ring reset once (channel_core_rst_n,
# channel_ring_rst_n) beside its own stage (spine_*_rst_stage_n), all from the same synchronizer
# output. Synthesis otherwise narrows the four-bit register to one bit (wreduce) and merges it with
# the spine's stage (opt_merge), so that one register drove all four partitions' reset pins from
# one place: the budget check of runs 014 and 015 found core_rst_n 214.7 ps late. The registers are
# mapped to single-bit cells here, before the coarse passes, and marked keep, which opt_merge
# honours, so that each partition gets its own register, which the bands put beside its pin.

yosys proc

yosys select -set ssc_reset_regs ssc_top/w:channel_*_rst_n ssc_top/w:spine_*_rst_stage_n %u {%ci1:+$dff[Q]} ssc_top/t:\$dff %i
yosys techmap @ssc_reset_regs
yosys select -set ssc_reset_bits ssc_top/w:channel_*_rst_n ssc_top/w:spine_*_rst_stage_n %u {%ci1:+$_DFF_P_[Q]} ssc_top/t:\$_DFF_P_ %i
# Four partitions and the spine's stage, for each of the two resets
yosys select -assert-count 10 @ssc_reset_bits
yosys setattr -set keep 1 @ssc_reset_bits
