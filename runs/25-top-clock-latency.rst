Top tree: latency kept at far-sink copies, port registers read in full
======================================================================

Run 25 rebuilt the top from its clock tree through global routing on run
23's bank and placement (a copy of run 24's build folder), at the state of
commit 110dbcb, with ``make grt-top NUM_CORES=14``. It was judged at the
tree and at global routing only; the detailed route and sign-off of this
tree are those of the closing run that followed (run 26).

What run 24 left, traced on its database
----------------------------------------

Run 24's record inferred that the far-sink copies (``FLW-0969``) had made
the early port register early. The clock path on run 24's tree, read with
``report_checks -format full_clock_expanded`` at the placed estimate, does
not bear that out:

.. code-block:: text

   entry[0]: delaybuf_38 -> clkbuf_leaf_43_core_clk_far0 (29.0) -> u_data_gate GCLK at 405 ps
   entry[1]: delaybuf_38 -> delaybuf_36 (37.3) -> delaybuf_35 (43.3) -> clkbuf_leaf_44 (40.6) -> u_data_gate GCLK at 499 ps

The clock gate of ``u_response_crossbar.bank[1].u_return_queue.entry[0].data``
sits two of the tree builder's delay buffers above its siblings, and the copy
changed its output arrival by 13.1 ps only (measured in this run). Its 68
registers were 105 ps before the mean at the estimate and 94.5 ps at SS in
sign-off. The port-register step (``FLW-0967``) did not read them: it took
the top's ports only, with the single worst path for each port, and these
registers capture from bank 1's pins.

Fixes
-----

* ``FLW-0967`` now reads up to 20 timing paths for each pin that a path ends
  at, from and to the top's ports and on both sides of the banks' functional
  pins (``FLW-0989``), and an early head gets one delay buffer for every
  25 ps beyond 31 ps, at most four (one in all before).
* ``FLW-0988``: each far-sink copy is compared with the arrival that its
  sinks had before it (a clock gate at its output), and one that is more
  than 12 ps earlier gets a delay buffer for every 25 ps. The first version
  measured each copy after inserting the buffers of the ones before it; a
  buffer on a shared net drops that net's wire estimate until the next
  estimate, so copies read up to 87.9 ps early and got 40 buffers that left
  them up to 127.2 ps late. All copies are now read before any change.
* The top's hold margin goes from 12 to 20 ps, for the path of run 24 inside
  the top with 82 ps of skew that lost 12.3 ps between the placed estimate
  and the routed extraction.

A first try with a search by fan-in and fan-out (``get_fanout``) crashed the
timer (signal 11 in ``Search::isEndpoint``), and a second, with two path
searches in one list, crashed reading the first search's paths, which the
second had freed (signal 11 in ``Path::vertex``). Both were replaced before
this run.

Flow
----

.. code-block:: text

   [INFO FLW-0969] 92 clock sinks over 30 um from their buffer, 49 buffers added beside them.
   [INFO FLW-0988] Far-sink copies: sinks up to 37.7 ps earlier and 23.9 ps later than before; 12 delay buffers added.
   [INFO FLW-0988] Far-sink copies: sinks up to 12.2 ps earlier and 23.3 ps later than before; 1 delay buffers added.
   [INFO FLW-0988] Far-sink copies: sinks up to 11.5 ps earlier and 23.3 ps later than before; 0 delay buffers added.
   [INFO FLW-0989] 1877 port registers, 343 of them over 31.0 ps from the mean, under 33 clock heads.
   [INFO FLW-0967] clkbuf_2_3__f_u_request_crossbar.bank\[1\].request_clock clocks port registers -91.1 ps from the mean: delayed by 3 buffers.

The 33 heads: the four leaves of bank 1's request registers (-91 ps, three
buffers each), bank 0's request leaves (-57 to -58 ps, two each), bank 0's
and bank 7's response leaves (-31 to -53 ps, one each), two core leaves, and
seven leaves of the output and input stages fed one level higher (+32 to
+37 ps). Hold repair after the tree, at 20 ps, added 9,652 buffers (3,029 at
12 ps in run 24) and ended at +20.0 ps; setup repair ended with 1 endpoint,
the output-stage clock gate's enable, against the 63 ps margin.

Global routing: no overflow (21.1% of the resources used). Repair after it:
setup -4.1 ps, TNS -4.4 ps on 4 endpoints at ``u_bank_1/scan_in[0]``; hold
+13.9 ps. The stage took 19 min 10 s.

Not run
-------

Flat timing and the port-skew check on these global routes, the detailed
route and sign-off. The clock arrivals of the port registers at the estimate
were read with an own session script on the tree's database, but with the
database's own SDC rather than the flow's, and its mean (642.8 ps) differs
from the flow's (596.0 ps); those figures are not used here.
