=======================
Charcoal-MF Run Records
=======================

Each run that decided something has a record beside this table. Timing is at
the SS corner (setup) and the FF corner (hold) with an ideal clock and wires
estimated from placement, unless the stage says otherwise. WNS and TNS are in
ps, areas in um² of the core.

.. list-table:: Runs
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS at 1219.5
     - WNS at 1176.5
     - TNS at 1176.5
     - hold
     - overflow
     - DRC
     - area
   * - 01
     - ``mf_bank``
     - 6c21d7c
     - synthesis
     -
     -
     -
     -
     -
     -
     - cells 3,998
   * - 02
     - ``mf_bank``
     - 0e52b57
     - detailed placement
     - +3.1
     - -39.9
     - -668.6
     - +3.3
     - not routed
     - not routed
     - 14,061
   * - 03
     - ``charcoal_mf``
     - 184785b
     - synthesis
     -
     -
     -
     -
     -
     -
     - own cells 7,140
   * - 04
     - ``charcoal_mf``
     - 184785b
     - detailed placement
     - -272.4
     - -315.4
     - -162,955
     - +3.6
     - 188 (global route)
     - not routed
     - die 152,670
   * - 04b
     - ``charcoal_mf``
     - f0fd887
     - detailed placement
     - -40.4
     - -83.4
     - -19,343
     - +15.0
     - not run
     - not routed
     - die 152,670
   * - 04c
     - ``charcoal_mf``
     - 67cae02
     - detailed placement, global route
     - +1.4
     - -41.6
     - -529.5
     - +5.8
     - 0
     - not routed
     - die 152,670
   * - 05
     - both (RTL)
     - a4eb280, 640fdb7
     - bench and mutants
     -
     -
     -
     -
     -
     -
     -
   * - 06
     - ``mf_bank``
     - 281fd49
     - clock tree (failed: CTS-0114, then SRAM clocks 290 ps late)
     -
     -
     -
     -
     - not routed
     - not routed
     -
   * - 07
     - ``mf_bank``
     - 281fd49
     - clock tree and repair, scan stitched
     - +0.7
     - not run
     - not run
     - +15.7
     - not routed
     - not routed
     - 7,739 before 6,885 hold buffers (+6.5%)
   * - 08
     - ``mf_bank``
     - 281fd49
     - global route and repair
     - -17.0
     - -60.0
     - -19,422
     - +13.8
     - 0
     - not routed
     - 8,398 (60%)
   * - 09
     - ``mf_bank``
     - 281fd49
     - detailed route, stopped at 45 min
     - -17.0 (global route)
     - -60.0 (global route)
     - -19,422 (global route)
     - +13.8 (global route)
     - 0
     - 18,034 (second pass, 60%)
     - 8,398 (60%)
   * - 10
     - ``mf_bank``
     - 1e4f08d, f405361
     - chains by clock leaf, global route, first detailed-route pass, GDS
     - -120.4 (routed; -26.9 at global route)
     - -163.4 (routed; -69.9 at global route)
     - -138,609 (routed)
     - -48.7
     - 0
     - 35,163 router (first pass)
     - 7,846 (56%)
   * - 11
     - ``charcoal_mf``
     - 3991898, f405361
     - scan, clock tree, global route, first detailed-route pass, GDS
     - -13.3 (routed; -7.3 at global route)
     - -56.3 (routed; -42.6 at global route)
     - -4,798 (routed)
     - -4.7
     - 0
     - 27,304 router (first pass)
     - die 152,670
   * - 12
     - both
     - see record
     - whole sign-off runs and own checks on runs 10 and 11
     - flat -120.7
     -
     -
     - flat -55.2
     -
     - see record
     -
   * - 13
     - ``mf_bank``
     - b2b1bac, 991cfce
     - M5 straps every 5.4 um, capacity by layer, full detailed route, swap ECO, GDS, whole sign-off
     - +0.05 (sign-off; -101.5 routed before the ECO, +0.3 at global route)
     -
     -
     - -7.5
     - 0
     - 0 router (8 passes), 0 deck, 0 LVS
     - 7,750 (55%)
   * - 13
     - ``charcoal_mf``
     - b2b1bac, c98bba5
     - rebuilt from synthesis on the globally routed bank's views; detailed route not finished
     - see record
     -
     -
     -
     - 0
     - 24,054 router (first pass)
     - die 152,670
   * - 14
     - ``mf_bank``
     - 267a98f
     - hold and slew swaps in the ECO, GDS, whole sign-off
     - +0.03 (sign-off)
     -
     -
     - -1.2
     - 0
     - 0 router, 0 deck, 0 LVS
     - 7,750 (55%)
   * - 14
     - ``charcoal_mf``
     - 267a98f
     - rebuilt on the bank's views after its ECO; stopped by a machine restart in the router's third pass
     - +1.97 (global route, views before the ECO)
     -
     -
     - +6.0 (global route)
     - 0
     - 4,408 router (second pass)
     - die 152,670
   * - 15
     - ``mf_bank``
     - a0660bf
     - rebuilt from an empty build folder on fourteen threads: the same route, ECO and GDS as run 14
     - +0.285 at global route; see record
     -
     -
     - +6.0 at global route; see record
     - 0
     - 0 router (8 passes)
     -
   * - 15
     - ``charcoal_mf``
     - 0a994c0
     - on views of the globally routed bank to global route; withdrawn (9ef8d1f)
     - +0.14 (global route)
     -
     -
     - -2.38 (global route)
     - 0
     -
     - die 152,670
   * - 16
     - ``charcoal_mf``
     - 06d123a
     - on the routed bank's views to global route; detailed route stopped in its first pass
     - -25.5 (global route)
     -
     -
     - -34.5 (global route)
     - 0
     -
     - die 152,670
   * - 16
     - ``charcoal_mf``
     - 2df87f4
     - GDS, ECO and whole sign-off; the strip's blockage removed from the floorplan
     - +0.1 (global route); -10.8 at sign-off
     - -42.9 (global route)
     - -9,230 (global route)
     - +6.0 (global route); -7.3 at SS at sign-off
     - 0
     - 0 router (5 passes); deck, LVS pass
     - die 152,670
   * - 17
     - ``mf_bank``
     - 841ee85, ba616f4
     - rebuilt from synthesis with the fitted layer RC, density 0.50 and the repair margins; detailed route stopped in its sixth pass
     - +62.9 (global route)
     - +19.9 (global route)
     - 0 (global route)
     - -27.9 (global route)
     - 0
     - 23,083 router (first pass)
     - 7,927 (56%)
   * - 17
     - ``charcoal_mf``
     - e657901
     - scratch build to global route on run 15's bank views: port buffers at their pins, no M3 in the strip and the south centre channel
     - +33.1 (global route)
     - +7.3 (global route)
     - 0 (global route)
     - +3.3 (global route)
     - 0
     - not routed
     - die 152,670
   * - 18
     - ``mf_bank``
     - 47d5927
     - run 17's global route routed again on fourteen threads; stopped in the fourth pass by a machine shutdown
     -
     -
     -
     -
     - 0
     - 3,886 router (fourth pass, at 30%)
     -
   * - 19
     - ``mf_bank``
     - af97c66
     - rebuilt from an empty build folder on another machine; converged route in 2 h 4 min on fourteen threads, ECO, GDS, whole sign-off
     - +62.9 (global route); +27.9 routed; +28.1 at sign-off
     - +19.9 (global route); -15.1 routed, 35 endpoints
     - -175.6 (routed)
     - -27.9 (global route); +1.3 at sign-off
     - 0
     - 0 router (8 passes)
     - cells 5,168 um²
   * - 19
     - ``charcoal_mf``
     - af97c66
     - on the routed bank's views in ``make signoff``: GDS, ECO, whole sign-off, own checks
     - +17.4 routed; +26.7 at sign-off
     - not reported
     -
     - +2.0 routed; +2.0 at sign-off
     - 0
     - 5 router (M3 shorts at east pins, 64 passes)
     - die 152,670
   * - 20
     - ``mf_bank`` (speed-bin revision)
     - 4a0af09
     - speed-bin rounds on run 19's routed bank, not frozen: 48 swaps (0.16%), GDS, whole sign-off
     -
     - -14.9 before the rounds; +5.2 after round 1
     - 0 after round 1
     - +1.3
     - 0
     - 0 router
     - 48 of 30,188 instances touched
   * - 21
     - ``mf_bank``
     - 2bd339c
     - clock gates copied by region on run 19's placement; converged route in 15 min on fourteen threads, ECO, GDS, whole sign-off: SIGNOFF PASS
     - +64.1 (global route); +17.6 routed; +17.6 at sign-off
     - +21.1 (global route); -24.7 routed, 24 endpoints
     - -373.8 (routed)
     - +6.0 (global route); +6.0 at sign-off
     - 0
     - 0 router (7 passes)
     - cells 5,324 um²
   * - 22
     - ``charcoal_mf``
     - dcee70d
     - on the views of run 21's bank in ``make signoff``; detailed route stopped after 18 passes, not converging (Rect Only markers on M4 and M5)
     - +65.9 (global route repair)
     -
     -
     -
     - 0
     - 54 router (pass 17)
     - die 152,670
   * - 23
     - ``mf_bank``
     - 9df5970
     - closing run, ``make signoff`` from a clean checkout and an empty build folder (3 h 44 min in all): GDS, whole sign-off: SIGNOFF PASS; speed-bin revision 3 swaps (0.01%): SIGNOFF PASS
     - +17.6 at sign-off
     - -25.4 before the rounds; +6.9 after round 1
     - 0 after round 1
     - +6.0 at sign-off
     - 0
     - 0 router (7 passes)
     - cells 5,324 um²
   * - 23
     - ``charcoal_mf``
     - 9df5970
     - closing run: GDS, whole sign-off: SIGNOFF FAIL on clock slew (7 pins) and port skew (21 registers); slew and shorts closed; flat hold -0.1 ps at FF; speed-bin revision unchanged, SIGNOFF FAIL on the same items
     - +63.6 at sign-off
     - +23.0 routed, no change needed
     - 0
     - +2.4 at sign-off
     - 0
     - 0 router (6 passes)
     - die 152,670
   * - 24
     - ``charcoal_mf``
     - 83c6204
     - top from its tree with far clock sinks given a copy of their buffer: GDS; clocks check only: slew passes, port skew 1 register 94.5 ps early; flat hold -0.3 ps at SS; rest not run
     - +19.1 flat at SS
     -
     -
     - -0.3 flat at SS
     - 0
     - 0 router (8 passes)
     - die 152,670
   * - 25
     - ``charcoal_mf``
     - 110dbcb
     - top from its tree with far-sink copies kept at their latency and port registers read on 20 paths per pin and at the bank pins: global route only
     - -4.1 at global route (4 ``scan_in`` paths)
     -
     -
     - +13.9 at global route
     - 0
     - not routed
     - die 152,670
   * - 26
     - ``mf_bank``
     - 110dbcb
     - closing run from a clean checkout: rebuilt as in run 23; SIGNOFF PASS; speed-bin revision 3 swaps (0.01%): SIGNOFF PASS
     - +17.6 at sign-off
     - -25.4 before the rounds; +6.9 after round 1
     - 0 after round 1
     - +6.0 at sign-off
     - 0
     - 0 router (7 passes)
     - cells 5,324 um²
   * - 26
     - ``charcoal_mf``
     - 110dbcb
     - closing run (5 h 16 min in all): GDS, whole sign-off: SIGNOFF FAIL on port skew only (2 registers 71.0 ps early at SS); clock slew passes; flat timing passes; speed-bin revision 1 swap: SIGNOFF FAIL on the same item
     - +42.2 routed at SS
     - -0.8 before the rounds; +8.7 after round 1
     - 0 after round 1
     - +11.2 routed at FF; flat +5.9 at FF
     - 0
     - 0 router (7 passes)
     - die 152,670
   * - 27
     - ``mf_bank``
     - e053aff
     - closing run from a clean checkout, the release run: rebuilt as in runs 21 to 26; SIGNOFF PASS; speed-bin revision 3 swaps (0.01%): SIGNOFF PASS
     - +17.6 at sign-off
     - -25.4 on the frozen database; +6.9 after round 1
     - 0 after round 1
     - +6.0 at sign-off
     - 0
     - 0 router (detailed route 19 min)
     - cells 5,324 um²
   * - 27
     - ``charcoal_mf``
     - e053aff
     - closing run (5 h 0 min 21 s in all): GDS and whole sign-off: SIGNOFF PASS (port skew 55.9 against 61.0 at SS, clock slew 39.0 at TT); flat timing passes; speed-bin revision 3 swaps: ``charcoal_mf_eco`` SIGNOFF PASS, 30 passed
     - +20.9 at sign-off, +19.8 routed
     - -4.9 on the frozen database; +6.5 after round 1
     - 0 after round 1
     - +3.0 at SS, +8.2 at FF at sign-off
     - 0
     - 0 router (6 passes)
     - die 152,670
   * - 28
     - ``mf_bank``
     - e053aff
     - analysis of run 27's bank: estimated against extracted wire capacitance over 28,856 nets; the layer capacitance fitted again; global routes timed with the fit read +1.5 (routed +17.6, a difference of 16.1 against 46.5); not applied
     - +64.1 at global route; +1.5 with the fit
     -
     -
     -
     -
     -
     -
   * - 29
     - ``mf_bank``
     - defcb67
     - writeback queue at 56 entries, one drain read, spill captured ahead (4f859d8); global route repair on the worst 10% of the endpoints: global route, no overflow; misses setup and hold; routed (35 min 35 s) at -82.4, -16.5 after threshold swaps; the ECO stage stopped on its width-and-place check (FLW-0923); not signed off
     - -56.5 at global route (445 endpoints); -82.4 routed
     - -99.5 at global route
     - -45,234.6 at global route
     - -19.0 at FF at global route; +2.1 routed
     - 0
     - 0 router
     - 65.0% of the core placed (9,135 um²); cells 5,928 um² at synthesis with scan
   * - 30
     - ``mf_bank``
     - d235d00
     - hit row read at lookup into a row register, write data and drain candidate free of the compares (7e2ac0d); ECO on threshold twins only (5758b26); scan_en given the whole period under the core clock in the flow's constraints and the clock-tree repair held to the worst 10% of the endpoints (d235d00); a first layout at 7e2ac0d stopped in the global route stage on congestion after its repair; routed (31 min 28 s) and finished; bank sign-off below
     - +56.3 at global route; +2.9 routed and after the ECO
     - +13.3 at global route; -40.1 routed (66 endpoints)
     - -690.5 routed
     - -2.4 at FF at global route; +5.7 after 13 hold swaps
     - 0
     - 0 router
     - 64.7% of the core placed (9,092 um²); cells 5,955 um² at synthesis with scan
   * - 31
     - ``mf_bank``
     - c3c56fb
     - run 30 again from its clock-tree database, with the repair after global routing 40% below the slew limit: global route without overflow (181 buffers in 95 nets for slew), routed (31 min 33 s), 18 ECO swaps, finished; 9 pins over the slew limit at SS (29 in run 30); bank sign-off fails on electrical
     - +12.7 routed and after the ECO
     - -30.3 routed (112 endpoints)
     - -1,124.4 routed
     - -4.6 at FF at global route; +4.0 after 15 hold swaps
     - 0
     - 0 router
     - as run 30
   * - 32
     - ``mf_bank``
     - 778d184, 4a83e68
     - run 30 again from its clock-tree database, with a second slew repair at the end of the global route stage (778d184): global route without overflow, 57 load pins above 240 ps taken to none; routed (49 min 55 s on 8 threads), 21 ECO swaps; sign-off in ``make signoff`` failed on clock slew at one register (60.3 ps at TT); the ECO's clock-slew sessions (4a83e68) swapped its clock gate to SLVT; whole sign-off: SIGNOFF PASS, recorded; speed-bin rounds: round 1, 152 swaps (0.41%)
     - +18.4 at global route; +6.8 routed after the ECO and at sign-off
     - -24.6 at global route; -36.2 routed (127 endpoints); +5.4 after round 1
     - -1,460.9 routed; 0 after round 1
     - -4.1 at FF at global route; +4.2 at FF at sign-off
     - 0
     - 0 router
     - cells 7,101 um² at sign-off
   * - 33
     - ``charcoal_mf``
     - 2d003ee
     - on the finished views of run 32's bank; a first top in ``make signoff`` stopped in the tree stage on the resizer's hold-buffer cap (RSZ-0060, 9,803 buffers); with the cap at 25%: 9,940 hold buffers, routed in 6 passes (1 h 15 min on 12 threads), GDS; partial sign-off (``--only slack,clocks``): slack passes, port skew fails at SS (68.8 ps against 61.0 ps); rest not run
     - +17.1 routed (one corner a session); +16.3 in the partial sign-off
     - not run
     - not run
     - +7.8 at FF in the partial sign-off
     - 0
     - 0 router (6 passes)
     - die 152,670
   * - 34
     - ``charcoal_mf``
     - 6b86e72
     - run 33's route with the top ECO's port-skew sessions: 12 clock-path swaps to SLVT took the port registers' late arrival at SS from 75.2 ps to 48.3 ps against the mean; port skew in sign-off 44.3 ps at SS (68.8 ps in run 33), 47.2 ps at FF, 0 of 854 over; ``charcoal_mf`` SIGNOFF PASS (recorded) once the stale open item was dropped; speed-bin rounds: round 1, 11 swaps (0.02%); ``charcoal_mf_eco`` SIGNOFF PASS (recorded)
     - +17.5 at sign-off
     - -8.0 routed (2 endpoints); +19.5 after round 1
     - -9.4 routed; 0 after round 1
     - +4.4 at FF at sign-off (+7.8 before the swaps)
     - 0
     - 0 router (as run 33)
     - die 152,670; cells 9,163 um² at sign-off
   * - 35
     - ``mf_bank``
     - e833d45
     - whole sign-off from a clean checkout, repeating run 32 stage for stage: ``mf_bank`` SIGNOFF PASS; speed-bin round 1, 152 swaps (0.41%): ``mf_bank_eco`` SIGNOFF PASS
     - +6.8 at sign-off
     - -36.2 routed (127 endpoints); +5.4 after round 1
     - -1,460.9 routed; 0 after round 1
     - +4.2 at FF at sign-off
     - 0
     - 0 router (8 passes, 30 min 57 s)
     - cells 7,101 um²
   * - 35
     - ``charcoal_mf``
     - e833d45
     - whole sign-off from a clean checkout (5 h 55 min 47 s in all, 27 steps passed): top ECO with 14 port-skew swaps; ``charcoal_mf`` SIGNOFF PASS (port skew 45.2 against 61.0 at SS, clock slew 53.4 at TT); speed-bin round 1, 7 swaps (0.01%): ``charcoal_mf_eco`` SIGNOFF PASS; all four recorded
     - +20.7 at sign-off
     - -9.9 routed (4 endpoints); +5.0 after round 1
     - -29.6 routed; 0 after round 1
     - +4.8 at FF, +22.3 at SS at sign-off
     - 0
     - 0 router (6 passes, 54 min 24 s)
     - die 152,670; cells 9,175 um² at sign-off
