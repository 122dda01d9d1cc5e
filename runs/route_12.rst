Second estimator, first placement (route_12)
============================================

``route_12`` (commit ``2a7805f``) took the RTL of the estimator's second
revision through synthesis and placement with the flow of ``route_10`` and the
eight-row bands of the history channel. It was stopped in the tree stage's
repair, because the RTL misses the clock by far more than the flow can
repair.

Synthesis gave 82,639 cells (63,721 with the first estimator) and the
floorplan a core of 2,931.36 by 1,954.26 um, a die of 5.835 mm2 against the
specification's 5.6 mm2. The placed design reads 2.827 mm2 with the macros,
49% before the tree. With ideal clocks and placement parasitics at the slow
corner the worst slack was -8.14 ns (TNS -6,657 ns), and the tree stage's
repair stood at -10.50 ns after 260 rounds on ``u_merge/left_out[8]``.

The failing paths, grouped by start and end register (worst slack, number
of endpoints)::

   -8.955  17  u_merge/g_list[*].entry[0]  -> u_merge/left_out[*]
   -8.097  32  u_merge/g_list[*].entry[0]  -> u_merge/g_kept[*].u_gate/u_icg
   -7.889  32  u_merge/g_list[*].entry[0]  -> u_merge/g_rank[*].u_gate/u_icg
   -5.478  24  u_merge/kept_count[*]       -> u_merge/kept_add[*]
   -4.988  12  u_merge/kept_count[*]       -> u_merge/kept_read_i[*]
   -4.415  31  u_merge/u_decoupler/replay_slot[*] -> u_merge/u_decoupler/pair_difference[*]
   -4.268  28  u_canceller/phase[*]        -> u_canceller/odd_slot[*]
   -4.180   2  u_canceller/phase[*]        -> u_canceller/g_skid[*].entry_word[1]
   -3.779  12  scan_en                     -> u_equalizer/dmp_sym_i[*]

The ranked kept-tap store decides its weakest entry, the largest tap left out
and the enables of every entry in one cycle, about 17.6 ns of logic at the
slow corner. The 32-way index match that adds the stored value in
iteration 2, the decoupler's 24-way replay read with its adder, and the
canceller's per-step phase select each take about 13 ns. The ``scan_en``
paths are timed only by the flow's constraints, which leave the enable free,
and the flow repairs them as before.

The second revision therefore needs pipelining in the merge unit, the
decoupler and the canceller before its RTL can be frozen, as well as the area
cut that the die limit asks for. Not checked: any later stage.
