eco_21 and eco_22: clock slew, skew and SRAM leads by the timing ECO on route_29
===============================================================================

Both runs are ``make eco`` on ``signoff_14``'s routed base ``route_29`` (the
RTL before the estimator change), on 14 threads, to try the ECO's clock
changes before the next layout. Neither is a layout of the present RTL.

Causes on eco_20
----------------

Read from ``eco_20``'s database and SPEF at slow, with the constraints as
``scripts/clock_report.tcl`` reads them:

- Skew 0.946 ns. Both ends lay in the two gated trees of
  ``u_merge/g_write[1]``. The rebuilt write tree aimed at its old mean
  arrival, 3.887 ns against a clock median of 3.287 ns, and reached it
  through 1.1 ns of delay cells, so ``write_address[8]`` was latest at
  3.857 ns. The 32 ``low_half`` registers behind
  ``u_merge/g_write[1].u_low_gate/u_icg`` were earliest (2.911 to 3.020 ns),
  because the tree stage placed that gate 616 um from the nearest of its
  registers, on a 950 um net. No other gate lay more than 173 um from its
  nearest register.
- Clock slew 178 ps. The leaf ``clkbuf_3_7__f_u_merge/g_write[1].low_clock``
  stood about 430 um of wire from its three registers ``low_half[29..31]``,
  so the cause was the placement of the sinks, not their number.
- SRAM leads. ``u_fb[1]`` and ``u_fb[2]`` hang on ``clkbuf_leaf_55_clk``,
  behind seven delay buffers that serve nothing else. The lead step only
  walked chains that serve a single pin.

Changes
-------

``b4b2618`` keeps a rebuilt tree's aim within 0.15 ns of the clock's median
and rebuilds a gate whose registers all lie more than 400 um away.
``f46e789`` moves the input of a leaf that clocks macros alone up past its
chain buffers. ``0aeaccf`` hands the register clock pins of a driver with no
larger size that lie over 0.8 of the limit, within 150 um of the farthest
one, to a new ``sg13g2_buf_8`` at their centre, and never splits such a
buffer again.

``eco_21`` ran an earlier form of the split, which took every load of
``clkbuf_6_42__f_clk_regs``, leaf buffers included, and split its own buffer
again in each round. That put three buffers ahead of three leaves, and the
script was edited during the run, so its tail failed and the last steps
were run by hand. ``eco_22`` ran the committed scripts (``0aeaccf``) from
18:54 to 19:53 UTC in two rounds:

::

    ECO: 333 of 1252 hold buffers with slack to spare taken out; utilization 53.80% -> 53.70%
    ECO clock slew: clkbuf_6_42__f_clk_regs has no larger size; u_framebuf/eco_clock_012589 takes its 1 register clock pins over 0.12 ns
    Clock skew: u_framebuf/u_fb\[1\].u_sram/u_macro leads its 58 pin-band registers by 0.446 ns (predicted) after 7 cells taken out above clkbuf_leaf_55_clk/A
    ECO: round 1 leaves 0 pins over a slew, clock slew or capacitance limit, setup 0.252 ns, hold -0.008 ns, 0 antenna nets
    ECO: round 2 leaves 0 pins over a slew, clock slew or capacitance limit, setup 0.252 ns, hold 0.050 ns, 0 antenna nets
    ECO: utilization 53.84%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_20``
     - ``eco_21``
     - ``eco_22``
   * - skew over the registers at slow / typ / fast (``make clock-report``)
     - 0.946 / - / - ns
     - 0.880 / 0.568 / 0.450 ns
     - 0.714 / 0.526 / 0.450 ns
   * - lead of ``u_fb[1]`` / ``u_fb[2]`` at slow
     - -0.303 / -0.074 ns
     - 0.314 / 0.543 ns
     - 0.314 / 0.543 ns, every SRAM 0.314 ns or more
   * - worst clock slew at typ (sign-off ``clocks``)
     - 178.07 ps, 3 pins
     - 165.51 ps, 2 pins
     - 87.15 ps, 0 of 11,305 pins over (``clocks`` 16 of 16 pass)
   * - setup at slow / hold at fast (sign-off ``slack``)
     - +0.236 / +0.048 ns
     - +0.241 / -0.003 ns
     - +0.241 / +0.050 ns (``slack`` 36 of 36 pass)
   * - utilization
     - 53.86%
     - 53.84%
     - 53.84%

The skew of 0.714 ns meets the 0.805 ns that the next layout must not
exceed, and still fails the plan's 0.3 ns, which ``make clock-report``
keeps as its limit. Only ``clocks`` and ``slack`` of the sign-off command
were run on ``eco_22`` (without ``--record``), not the whole run, and no
respin was made on it.
