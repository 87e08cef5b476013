# yosys -s runs/rtl_match/widening.ys > build/widening.log
read_liberty -lib /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_slang rtl/bse_fft_complex_multiplier.sv rtl/bse_clock_gate.sv rtl/bse_fft_saturate.sv --top bse_fft_complex_multiplier
hierarchy -top bse_fft_complex_multiplier
synth -run :fine
synth -run fine:check
rename -wire t:*DFF*
select -list t:*DFF*
