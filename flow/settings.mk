# PLATFORM
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export THREADS := 4
export TMPDIR := /tmp

# SYNTHESIS
# The first threshold voltage listed gives the flip-flops, ties and clock buffers. Mapping uses LVT
# and RVT, and the repairs from placement on may swap a gate to SLVT where a path needs it; the
# SLVT share is checked after synthesis, after placement and, in make signoff, on each level's final
# netlist (make vt-share).
export SYNTH_VT := L R
export LIBRARY_VT := L R SL
export SYNTH_CORNER := SS
export SYNTH_CLOCK_PS := 889
export SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script
# Synthesis keeps scan flops and clock gates out of mapping. Placement may size the scan flops, but
# keeps them LVT. The platform's stock list bars every cell below x1 strength (*xp*, *x1p*), the
# half-adder HAxp5 with them, and stays: with the full adders on FAx1 the partition places at 47%
# of its fixed outline, so area gives no reason to take cells that drive less on the trees' paths,
# which set the clock, and whose pin access on M1 and M2 was not tried at this density.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
# The partition's repair sized up 306 scan flops on the trees' launch side (partition run 23),
# which took 1.1 mW at the workload: a larger flop costs clock-pin power every cycle, a buffer
# behind it only when its data switches. The partition keeps its flops at x1.
export DONT_USE_BAND := SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L
export SLVT_SHARE_MAX := 0.28
# The carry-save trees' full adders go onto the library's full-adder cell (flow/fa_map.py); empty
# leaves them to ABC.
export SYNTH_FULL_ADDER := FAx1_ASAP7_75t_L
# Adders outside the carry-save trees, which extract_fa also finds in carry-propagate adders, stay
# with ABC: a tree has at least SYNTH_ADDER_MIN_TREE adders joined by sums and carries.
export SYNTH_ADDER_MIN_TREE := 8
# With a required time in ps, flow/fa_map.py leaves to ABC the adders whose late input decides a
# path that its coarse timing finds missing that time. 0 maps every adder: placement's repair then
# closes the trees (see the record of the full-adder recovery).
export SYNTH_ADDER_REQUIRED_PS := 0

# FLOORPLAN
# The outline was fixed at RTL freeze from the synthesized netlists at the partition's 54% and the
# spine's 50% utilization. The floorplans take these figures and report the utilization they give.
export BAND_DIE := 114.936 115.020
export BAND_UTILIZATION := 0.54
# Release 1.1 keeps that outline while its full adders take the placed partition to 46% of the
# core, so the floorplan check holds it between this floor and 70%.
export BAND_UTILIZATION_MIN := 0.44
export SPINE_WIDTH := 25.800
export BAND_MARGIN := 1.08
export BANK_HALO := 1.62
export PIN_PITCH := 0.192
export CHANNEL_WIDTH := 8.0
# Rows above the north row for the band inputs' port buffers: the rows' halo, four rows and the
# core margin, and one row more since the rows' grid need not meet the partitions' edge.
export PORT_STRIP := 3.51
export SIGNAL_LAYERS_BAND := M2-M5
export CLOCK_LAYERS_BAND := M4-M5
export SIGNAL_LAYERS_TOP := M2-M7
export CLOCK_LAYERS_TOP := M4-M7

# PLACEMENT
export PLACE_DENSITY_BAND := 0.60
export PLACE_DENSITY_TOP := 0.65
