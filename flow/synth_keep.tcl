# Registers kept one for one

# Every flip-flop becomes a single-bit cell marked keep before synthesis proper. Recoded one-hot,
# a state machine's new flops took the old names, so the register-by-register rtl check paired
# them with the wrong RTL bits. Kept cells also hold the correlator's broadcast replicas apart,
# which opt_merge had folded into one register for all 24 lanes, because the RTL's keep lands on
# the wire. Bits that nothing reads are removed first, because a kept cell is never removed later.
yosys proc
yosys opt_dff -nodffe -nosdff
yosys simplemap t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe t:\$dffsr t:\$dlatch
yosys opt_clean -purge
yosys setattr -set keep 1 t:\$_*DFF*_ t:\$_DLATCH*_
