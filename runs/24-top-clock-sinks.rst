Top tree with far sinks given their own buffer, partly judged
=============================================================

Run 24 rebuilt the top from its clock tree at commit 83c6204 on run 23's
bank and placement (a copy of run 23's build folder), with
``make cts-top``, ``make grt-top`` and ``make final-top NUM_CORES=14``. The
session ended before a whole sign-off run; only the clocks check and flat
timing in functional mode ran on the final database.

Flow
----

.. code-block:: text

   [INFO FLW-0969] 92 clock sinks over 30 um from their buffer, 49 buffers added beside them.
   [INFO FLW-0967] clkbuf_leaf_32_core_clk_regs clocks port registers -42.4 ps from the mean: delayed by a buffer.

Seven output-stage leaves and one input-stage branch were fed one level
higher (``FLW-0967``), and hold repair after the tree, at 12 ps of margin,
added 3,029 buffers (2,103 at 6 ps in run 23). Global routing had no
overflow; its repair ended with setup WNS +11.4 ps on four ``scan_in`` paths
and hold at +12.0 ps. The detailed route converged in 8 passes (23,112,
4,324, 3,434, 185, 36, 1, 1 and 0 violations) in 52 min 31 s on 14 threads;
``make final-top`` took 59 min 41 s.

Clocks
------

``signoff run signoff/charcoal_mf.toml --only clocks -j 8 --out
build/signoff/charcoal_mf_clocks``:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 330 s
           fail port_skew/func/SS/clk: 0.094519 ns (at most 0.060975), u_response_crossbar.bank[1].u_return_queue.entry[0].data[35]$_DFF_P_/CLK at 0.4196, mean 0.5141; 1 of 855 port registers over
           fail port_skew/func/TT/clk: 0.068941 ns (at most 0.060975), u_response_crossbar.bank[1].u_return_queue.entry[0].data[35]$_DFF_P_/CLK at 0.3129, mean 0.3819; 1 of 855 port registers over

The clock slew items now pass at TT in both modes (133.3 ps on 7 pins in run
23), and 20 of the 21 late port registers of run 23 are within the limit.
One port register is now 94.5 ps early. Inferred cause, not traced on the
database before the stop: ``FLW-0969`` gives a register hung on an upper
level of the tree a copy of that upper buffer, which removes the long wire
but keeps the register at that shallow depth, one or two buffers above the
leaves; the port-register step then corrects an early register with a
single delay buffer at most. The next fix is to feed such a copy at leaf
depth, or to let the port-register step add as many delay buffers as the
offset needs.

Flat timing
-----------

``make flat-timing`` in functional mode at SS:

.. code-block:: text

   FLAT: func slow setup WNS 19.1 ps, TNS 0.0 ps, 0 failing endpoints
   FLAT: func slow hold WNS -0.3 ps, TNS -0.3 ps, 1 failing endpoints
   FLAT FAIL: negative slack in func mode at the slow corner

The path is inside the top, from ``u_replay_scheduler.bank_tokens[4].credits[1]``
(clocked at 486.4 ps) to
``u_response_crossbar.bank[4].u_return_queue.entry[9].info[9]`` (568.3 ps), a
skew of 82 ps; it was not traced to this run's changes. The FF corner and
shift mode were still running when this record was written, and their
results are not recorded.

Not run
-------

The other sign-off checks, port skew across the bank boundary, scan shift,
the speed-bin revision and the views did not run on this database. The
top is not signed off.
