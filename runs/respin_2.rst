Respin on route_20 (respin_2)
=============================

``respin_2`` ran ``make respin`` on ``route_20``'s final database before its
timing ECO (``RESPIN_BASE`` named on the command line, because no ECO
database exists), on four threads, with the patched RTL synthesized by
``make respin-synth``. From the script's log::

   Respin: 2221 free spare cells
   Respin A: 26 data inputs of u_merge/g_average_threshold[0..12].u_select moved one bit down
   Respin A: 0 gates and 0 flops from spares
   Respin B: 14 gates and 2 flops from spares
   Respin: 75 pins connected, 74 nets touched
   Respin: 60 routed nets lose their wires, 14 are new
   Respin: 5 router markers, 0 of them on changed nets or cells
   Respin: every cell in place, every connection read back

The router began with 1,080 markers, read 895 and 889 after the next two
passes and 5 after the fourth, where ``RESPIN_ROUTE_PASSES`` stops it. None
lies on a net or cell that the respin changed. The base route had ended
with none, and the timing ECO met the same markers on this database, so the
cause lies in routing the final database again in a new session, not in the
respin (``route_20.rst``, "Timing ECO").

.. list-table::
   :header-rows: 1

   * - Check (``ceq_top_respin``, against ``route_20``'s final database)
     - Result
   * - ``frozen`` (placement, base layers, pins, outline, clock tree)
     - pass, 327 s
   * - ``equiv`` against ``make respin-synth``
     - pass, 153 s
   * - ``size``, ``structure``
     - pass
   * - ``rtl`` against the patched RTL
     - pass, 561 s
   * - ``make xor`` against the base GDS, every layer below Metal1
     - pass, 9 layers, 0 differences, 98.5 s on 4 threads
   * - Change A, Change B gates
     - 0 and 14 gates, and 2 spare flops for B, against 30 each

Not run in the time left: its whole sign-off run with timing and the
hand-off views. The 5
router markers are open, and the respin of record must be made on the
signed-off base.
