# Run by OpenROAD-flow-scripts' synthesis (SYNTH_CANONICALIZE_TCL) after the
# RTL is read and before its first coarse pass.
#
# The RTL keeps pipeline registers in unpacked arrays (the multipliers'
# piece products and sums, the stage lines' delay words, the smoothing
# windows). Read as they are, such arrays become memories, which the coarse
# pass widens and maps to flip-flops named by the flat bit of a widened word
# (part_re[0][55] for the RTL's part_re[2][13]), so that the rtl check of the
# sign-off finds no flip-flop of the RTL's name for them. Mapping every
# memory to one register per word here, as the check reads the RTL, keeps
# each flip-flop under its RTL name: part_re[2][13] stays part_re[2][13].
# The design's large memories are macros, so no array that should stay a
# memory is mapped.
yosys proc
yosys opt_clean
yosys memory_collect
yosys memory_map
yosys opt_clean
