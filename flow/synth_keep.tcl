# Registers kept one for one

# Every flip-flop becomes a single-bit cell marked keep before synthesis proper. Registers that
# always hold equal values (the broadcast replicas, repeated sign bits, a tap bit and its drain
# bit) would otherwise be merged, by opt_merge for equal inputs and by wreduce for sign-extended
# words, and the register-by-register equivalence checks could no longer pair them with the RTL.
# Bits that nothing reads are removed first, because a kept cell is never removed later.
yosys proc
yosys opt_dff -nodffe -nosdff
yosys simplemap t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe t:\$dffsr t:\$dlatch
yosys opt_clean -purge
yosys setattr -set keep 1 t:\$_*DFF*_ t:\$_DLATCH*_
