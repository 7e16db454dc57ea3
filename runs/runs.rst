Runs
====

One row a run that decided something; its record is the file of the same name
in this folder. Slacks are at the slow corner for setup and at the fast corner
for hold unless the record says otherwise. Area is the standard-cell area
without fill, decap and tap cells.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - r01-first-synthesis
     - synthesis
     - +0.11 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 0.91
   * - r02-first-placement
     - placement
     - -0.66
     - -3.61
     - not run
     - 19 H, 184 V (estimate)
     - not run
     - 0.91
   * - r03-phase-and-groups
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.99
   * - r04-first-full-signoff
     - GDS, whole sign-off
     - -0.066
     - -0.066
     - +0.079 func, -2.47 shift and capture
     - 0
     - 242,119 (fill rules)
     - 1.12
   * - r05-route-and-ties
     - routed, ECO (flow estimates)
     - +0.406
     - 0
     - +0.100
     - 0 (3 to 10 tracks over the adjusted capacity)
     - 0 (router)
     - 1.10
   * - r06-third-full-signoff
     - GDS, whole sign-off
     - +0.111
     - 0
     - +0.058 func, -2.71 shift and capture (one path)
     - 0
     - 110,462 (fill rules)
     - 1.12
   * - r07-test-mode-closure
     - routed, ECO (sign-off slack and electrical alone, trial5 to trial7)
     - +0.229
     - 0
     - +0.103 (shift, fast)
     - 0 (3 tracks over the adjusted capacity)
     - not run
     - 1.12
   * - r08-fill
     - GDS of the r06 database with the new fill (sign-off DRC alone, fill_1)
     - not run
     - not run
     - not run
     - not run
     - 0 (961 Pad.fR noted, not counted)
     - 1.12
   * - r09-fourth-full-signoff
     - GDS, whole sign-off, SIGNOFF OPEN
     - +0.229
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.12
   * - r10-release
     - clean clone, GDS, whole sign-off, SIGNOFF OPEN
     - +0.229
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.12
   * - r11-parity-eco
     - release 1.1, ECO on the release 1.0 database (stage figures)
     - +0.158
     - 0
     - +0.090
     - 0
     - 0 (router)
     - 1.13
   * - r12-parity-signoff
     - release 1.1, GDS, whole sign-off, SIGNOFF OPEN with a goal unmet
     - +0.229
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.13
   * - r13-tapeout-checks
     - release 1.1 GDS, extra DRC rules and antenna decks
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules on), antennas 0 (kit deck and strict form)
     - 1.13
   * - r14-release-1.1
     - clean clone, both releases to GDS, whole sign-off of each, SIGNOFF OPEN
     - +0.229
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.13
   * - r15-parity-eco-held-wires
     - release 1.1, ECO with the release's wires held while routing (stage figures)
     - +0.069
     - 0
     - +0.097
     - 0
     - 0 (router)
     - 1.13
   * - r16-parity-signoff
     - release 1.1 layout of r15, GDS, whole sign-off, every goal met
     - +0.129
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.13
   * - r17-tapeout-checks
     - release 1.1 GDS of r15, extra DRC rules and antenna decks
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules on), antennas 0 (kit deck and strict form)
     - 1.13
   * - r18-release-1.1
     - clean clone, both releases to GDS, whole sign-off of each, SIGNOFF OPEN with the bond pad row alone
     - +0.129
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.13
   * - r19-spare-pool
     - release 1.2: spare pool on release 1.1's final database, whole sign-off with every project check
     - +0.129
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.15
   * - r20-tapeout-checks
     - release 1.2 GDS of r19, extra DRC rules and antenna decks
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules on), antennas 0 (kit deck and strict form)
     - 1.15
   * - r21-release-1.2
     - clean clone, three releases to GDS, whole sign-off of each side by side, SIGNOFF OPEN with the bond pad row alone
     - +0.129
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.15
   * - r22-release-1.2-findings
     - release 1.2 layout of r19, read again: the 319th net rerouted and the empty regions
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.15
   * - r23-upset-fix
     - release 1.3: metal-only fix on release 1.2's spares, whole sign-off with every project check
     - +0.067
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.15
   * - r24-tapeout-checks
     - release 1.3 GDS of r23, extra DRC rules and antenna decks
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules on), antennas 0 (kit deck and strict form)
     - 1.15
   * - r25-release-1.3
     - clean clone, four releases to GDS, whole sign-off of each side by side, SIGNOFF OPEN with the bond pad row alone
     - +0.067
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.15
   * - r26-order-fix
     - release 1.4: metal-only fix on release 1.3's spares, whole sign-off with every project check
     - +0.066
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.15
   * - r27-tapeout-checks
     - release 1.4 GDS of r26, extra DRC rules and antenna decks
     - not run
     - not run
     - not run
     - not run
     - 0 (extra rules on), antennas 0 (kit deck and strict form)
     - 1.15
   * - r28-release-1.4
     - clean clone, five releases to GDS, whole sign-off of each in three slots, SIGNOFF OPEN with the bond pad row alone
     - +0.066
     - 0
     - +0.103 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.15
   * - r29-release-2.0-guards
     - release 2.0's RTL: upset enumeration on releases 1.4 and 2.0, equality with release 1.4 with the guards off
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r30-release-2.0-layout
     - release 2.0: trial layouts with the pool placed with the design, first whole sign-off (gatesim, goals, mutants failed)
     - +0.056
     - 0
     - +0.089 (shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.21
   * - r31-release-2.0-closure
     - release 2.0: closure of the sample inputs, whole sign-off with every project check, SIGNOFF OPEN with the mutants and bond pad items
     - +0.300
     - 0
     - +0.140 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.21
   * - r32-release-2.0-clock-and-core
     - release 2.0: spare flop clock trim and a shorter test clock lead, two trials of a larger core, whole sign-off with every project check, SIGNOFF OPEN with the mutants and bond pad items
     - +0.358
     - 0
     - +0.128 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.21
   * - r33-release-2.0-tapeout-checks
     - release 2.0: the kit's extra DRC rules and both antenna decks on the GDS of run r32
     - not run
     - not run
     - not run
     - not run
     - 0 with the extra rules (961 Pad.fR noted, not counted), 0 and 0 antenna markers
     - 1.21
   * - r35-release-2.0-core-trial
     - release 2.0: four trials of a larger core, the last laid out and partly signed off; the frozen outline holds the core, so release 1.0's core stays
     - +0.396 (flow estimate, trial 4)
     - 0
     - +0.161 (flow estimate, fast, trial 4)
     - 0
     - router: 0 on trial 4, 43 and 6 violations on trials 1 and 2; sign-off DRC not run
     - 1.20 (trial 4)
   * - r36-release-2.0
     - release run of release 2.0: six releases rebuilt byte for byte and signed off, release 2.0 SIGNOFF OPEN with the mutants and bond pad items (tool: rows), every project check passing but release 2.0's floorplan check
     - +0.358 (release 2.0)
     - 0
     - +0.128 (func, shift and capture, fast)
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.21
   * - r37-release-2.0-port-resets
     - release 2.0 laid out again with the port reset clear and a delay cell behind rst_smp_n by the eco stage; SIGNOFF OPEN with the mutants and bond pad items (tool: rows), every project check passing but the floorplan check
     - +0.228
     - 0
     - +0.145 (func, shift and capture, fast); +0.087 before the delay cell
     - 0
     - 0 (961 Pad.fR noted, not counted)
     - 1.21
