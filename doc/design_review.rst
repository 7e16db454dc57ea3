Design review
=============

Each row gives a case that broke the plan as first written, its severity, the
change made or the reason for none, and the test or run that covers it. Rows
R1 to R10 come from a first reading of the plan against the requirements,
before any design work, and rows C1 to C4 from a second reading. Rows P1 to P5
come from bit-exact calculations on the first forms of the carrier phase
estimate that C2 added. Rows E1 to E8 come from a reading of the parity flag
ECO's plan (Parity flag ECO) against the specification, before its RTL was
written. Rows S1 to S16 come from a reading of the spare cell plan (Physical
design, sections Spare cells and Metal-only fixes) against the requirements,
with small computations on the plan and the release 1.1 layout, before the
spare stage was run. Rows U1 to U9 come from a reading of release 1.3's fix
(its RTL change, its gates on the spares, the tie slots, the nets and the
sign-off's frozen table) against the requirements, the specification and
Physical design, with timing estimates on the layout of the fix's first whole
stage. That reading came after the stage had been written and run once, and
before any sign-off of the layout. Rows O1 to O10 come from a reading of
release 1.4's plan (the RTL change, its gates on the spares, the tie slots,
the nets, the estimate of each hop and the sign-off's frozen table) against
the requirements, the specification and Physical design, with an exhaustive
random simulation of the planned gates and timing of the release 1.3 layout,
before the stage was run. Rows G1 to G11 come from a reading of release 2.0's
plan (the control registers, the rule, the wait bounds and the guard logic in
the specification, Microarchitecture and Physical design) against the
requirements and release 1.4's RTL, with 14 bench runs of a copy of release
1.4's RTL that checked the plan's consistency conditions, time-out counts and
pointer steps on every cycle, before any guard was written. Bench runs are those of the testbench
(Testbench, section Runs), upset cases those of Test, section Upsets, and the
model self-test is ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clean full-scale burst gains about 50 per symbol in the true trellis
       half, so after 256 symbols the halves differ by over 12,900, three times
       the 4,096 modulus of the 12-bit metrics. A modulo compare across halves
       then picks the wrong half.
     - serious
     - Modulo arithmetic stays inside each half. The offset between the halves
       is tracked exactly in a wider register and added before the LLR step
       compares across them.
     - bench run ``phases`` (eight clean full-scale bursts, four of them at
       0, 90, 180 and 270 degrees, against the model)
   * - R2
     - With the output domain held in reset during traffic, the core saw free
       space in a FIFO held empty and wrote about seven records that were lost
       without a count.
     - serious
     - While either side of a dual-clock FIFO is in reset the reader sees it
       empty and the writer full. The framer stalls as under ``out_ready`` low,
       and lost records show as gaps in the record numbers.
     - bench run ``reset_out`` (records framed during a 45 us output reset
       must come out whole)
   * - R3
     - A 2.5 mm die holds 23 pads a side, but the south side needed at least
       28 (test, reset and clock pads with supplies).
     - serious
     - ``clk_core`` moved to the north. The south holds 21 test and reset pads,
       four core and two IO supply pads (27). The die is 2,800 um, sized from
       that side.
     - floorplan check of ``make ci`` on the placed design (pad sides, 27 pads
       on the south, 79 in all)
   * - R4
     - A new burst's pass 1 wrote into the posterior region of a finished burst
       while the framer was still reading it, so a good burst failed its CRC.
     - moderate
     - Four posterior regions. A region is freed only after the framer has read
       it, and pass 1 does not touch the posteriors in its forward pass.
     - bench runs ``workload`` and ``backpressure`` (in the second, records
       wait at the port for 30 to 60 us, so finished bursts hold their
       posterior regions until the framer has read them)
   * - R5
     - Two or three layers are in flight, so a layer's check-state write meets a
       later layer's read on the single port at every layer boundary. Stalling
       costs 16 cycles an iteration.
     - moderate
     - A one-word check-state write buffer that gives way to reads.
     - bench run ``workload``, whose ``cycles_per_burst`` figure the
       sign-off's goals check holds to 1,600 (1,540 in run
       r06-third-full-signoff)
   * - R6
     - With groups fixed before the lane count, a change from 16 to 8 lanes
       would leave chains differing by a factor of two against the 5% balance.
     - moderate
     - Groups are assigned from the synthesis at the final lane count, and the
       decoder has a clock a lane so that lanes can move between groups. The
       balance is rechecked after every synthesis.
     - floorplan check of ``make ci`` (chain lengths within 5%, two chains a
       group) and the group balance check of ``make signoff``
       (``scripts/scan_groups.py``)
   * - R7
     - The sample port has no ready. After a core reset the first words are
       lost while the release crosses into the sample domain, and a lost header
       made the parser take the next samples as the tail of an older burst.
     - moderate
     - The specification states the first sample edge that is taken after each
       reset, and the parser discards words until a header, counting a
       truncated burst as dropped.
     - bench runs ``reset_smp``, ``reset_core`` and ``reset_all`` (the next
       header on the first taken edge)
   * - R8
     - The two demodulator macros along the south edge blocked Metal1 to Metal4
       over eleven pad slots, so test and reset nets detoured up to 900 um.
     - moderate
     - Both macros sit beside the demodulator in the centre. No macro stands
       along the south edge.
     - floorplan check of ``make ci`` (no macro below the top of the
       keep-out)
   * - R9
     - Metal5 straps and Metal1 rails both run horizontally, so nine rails in
       ten would float.
     - moderate
     - TopMetal1 straps reach the rails through via stacks at every crossing.
       Metal5 straps serve only the SRAMs' Metal4 supply pins.
     - sign-off grid check, and its IR check in both workloads (0.48% and
       0.083% in run r06-third-full-signoff)
   * - R10
     - Opening one group gate a pad clock edge makes each chain shift at
       12.5 MHz, four times the scan load time.
     - moderate
     - None. A delay stagger inside one cycle cannot keep 2.5 ns between groups
       at the fast corner without passing the next cycle at the slow corner.
       Test, section Tester protocol, gives the chain rate, load time and
       protocol.
     - scan shift simulation on the final netlist, group separation in the
       clock report at both corners, IR check of the shift workload and bench
       run ``stagger``
   * - C1
     - With 8-bit posteriors and 7-bit messages, a bit with LLR -90 corrected
       by three messages of +63 had an extrinsic of 189 that did not fit, so
       the next pass sent wrong-signed messages.
     - serious
     - Demodulator LLRs are limited to 34 and check messages to 31, so every
       posterior lies within 34 + 3 x 31 = 127 and no sum saturates. Memory
       widths are unchanged.
     - model self-test (posterior, ``q`` and a priori ranges on noisy bursts),
       the same range checks in ``model/gen_cases.py`` and bench run
       ``workload``
   * - C2
     - Nothing corrected the carrier phase. A burst at 45 degrees keeps a
       margin of 0.5 between the right and a wrong tone pair where an aligned
       burst has 2.0, so noisy bursts failed depending on their phase. The
       model lost about 4.5 dB at 45 degrees.
     - serious
     - Each burst's phase is estimated modulo 90 degrees from the fourth power
       of its correlations, and the demodulator rotates every observation back
       by it before the trellis (Specification, section Carrier phase).
     - bench run ``phases`` (clean bursts at 10, 22.5, 45 and 67.5 degrees
       too) and the error-rate table at 0, 22.5 and 45 degrees
       (Specification, section Error rate)
   * - C3
     - An output reset in the middle of a record emptied the FIFO, and the
       framer then continued with byte 20, so the board got payload bytes with
       no header.
     - moderate
     - Each output FIFO word carries a record start mark. After its reset the
       serializer discards words until a start mark, and the record numbers
       show the loss.
     - bench runs ``reset_out``, ``reset_core`` and ``reset_all`` (the first
       byte after each release must carry ``out_sop``)
   * - C4
     - "Sampled by each burst at its start" had two readings, the header at
       the parser or pass 1 in the scheduler, so a queued burst could be
       correlated with old settings and decoded with new ones.
     - moderate
     - A burst takes every setting when its header reaches the parser and
       carries them to the framer.
     - bench run ``config`` (each configuration packet runs straight into a
       burst header while earlier bursts are in the chip)
   * - P1
     - The first estimate squared the clamped observations with fixed shifts,
       so a weak burst (amplitude 64 at the reset CORR_SHIFT) left both sums
       at zero, the tie rule chose q = -16 and every observation was turned by
       45 degrees: 9.5 to 19% bit errors against 2.7% without rotation.
     - serious
     - Each symbol's strongest tone is normalized to an amplitude of 32 to 63
       before the fourth power, and a burst with zero sums keeps q = 0.
     - model self-test (clean bursts of amplitude 20 to 511 at 0, 90, 180 and
       270 degrees give q = 0, and a silent burst q = 0) and bench run
       ``phases``
   * - P2
     - An overdriven burst (CORR_SHIFT 0, amplitude 72) clamped its
       neighbouring tones to points whose fourth powers pointed near 180
       degrees, so q = 15 and the bit error rate rose from 8.8% to 35%.
     - serious
     - The estimate takes the correlator sums before their clamp and only the
       strongest tone of each symbol.
     - model self-test (clean bursts of amplitude 72 and 511 at CORR_SHIFT 0
       give q = 0)
   * - P3
     - Four complex rotations take about 3,900 cells, which no size figure
       included.
     - moderate
     - The instance count and the core size are taken from the synthesis that
       contains the rotation and the estimator.
     - floorplan check of ``make ci`` (53% utilization within one point on
       the netlist that holds the rotation)
   * - P4
     - The observation macro's read data arrives 6.4 ns into the 8.51 ns cycle,
       and the rotation adds about 3.9 ns, so the two cannot share a stage.
     - minor
     - The rotation has a pipeline stage of its own behind the read register.
     - sign-off slack check (functional setup +0.111 ns at slow in run
       r06-third-full-signoff)
   * - P5
     - The second form chose each symbol's tone by ``|XI| + |XQ|`` and its
       scaling shift by ``max(|XI|, |XQ|)``, which are both larger near 45
       degrees for the same power, so in noise the estimate was pulled to 45
       degrees: bursts at 0 degrees failed 200 of 200 from 2 to 4 dB.
     - serious
     - Tone and shift are chosen from ``XI^2 + XQ^2``. Bursts at 45 degrees now
       decode within about 0.2 dB of a receiver that knows the phase.
     - model self-test (rms error under 15 degrees on 32 noisy bursts at
       3 dB) and the error-rate table (Specification, section Error rate)
   * - E1
     - The plan's throughput rested on the 1,540 cycles a burst measured on
       release 1.0. The demodulator runs one pass at a time, and its three
       passes take 524 + 525 + 525 = 1,574 cycles with every request granted,
       so no sustained rate is better than one burst in 1,574 cycles, 26
       cycles inside the limit. The measured figure is a mean over part of a
       run of 12 bursts that the observation slots partly absorb.
     - moderate
     - The plan states the bound of 1,574 cycles and that the ECO adds no
       cycle to the demodulator or the decoder. A sustained run of 200
       bursts does not fit the testbench's 40 s and was not added.
     - bench run ``workload`` on the patched RTL (1,538 cycles a burst, as
       measured, against 1,540 on release 1.0)
   * - E2
     - Release 1.0's framer asks only for block columns 0 to 15, so
       synthesis may have taken the top bit of its column as a constant 0 in
       the posterior macros' address multiplexers. An ECO that changed only
       the framer's cells would then read column c - 16 for every syndrome
       read above 15, and clean bursts would get ``parity_ok`` 0.
     - moderate
     - The layout ECO rebuilds the logic of every register, macro pin and port
       whose next value differs in the synthesis of the patched RTL, the
       macros' address pins included, and the plan says that the arbiter's
       cells change although its RTL does not.
     - equivalence of the ECO netlist with the patched RTL, and the sign-off
       checks ``equiv``, ``rtl`` and ``gatesim`` of release 1.1
   * - E3
     - The specification gave bit 2 as zero, defined hard decisions only for
       the 256 information bits, and tied the region's release to the
       information reads.
     - minor
     - ``parity_ok`` is defined over all 512 decisions, a posterior of zero
       being a 0, in Specification, section Output record, and the region's
       release follows the framer's last read in Microarchitecture.
     - model self-test (the framer's row-by-row form equals the syndrome
       ``H x`` built from the base matrix, on random words)
   * - E4
     - Random traffic sets ``parity_ok`` and ``crc_ok`` alike on most bursts.
       If byte 0 were written in the cycle in which row 15's last block is
       added, from the registered flag, a burst whose only failed check is in
       row 15 would read ``parity_ok`` 1.
     - moderate
     - Byte 0 is written only after ``parity_fail`` holds row 15's result.
       The flag is tested from the pins with bursts of all three kinds, and
       every single-bit error against the model.
     - bench run ``parity`` ((1, 1), (0, 0) and (1, 0) records against the
       model), model self-test (each of the 512 single-bit flips of a
       codeword clears the flag)
   * - E5
     - A 7-bit read count upset above 97 would make the framer read up to
       128 entries before it releases the region, with a meaningless flag
       and no error bit.
     - minor
     - None. The count is not a state code: it starts at 0 with every burst
       and ends at 97, and an upset of it spoils one record as an upset of any
       data register would. The error bit stays for illegal state codes.
     - not covered, since no pin test can upset the count
   * - E6
     - If the check sum were cleared only at a row's end, a core reset or a
       scan load in the middle of a row would leave a partial sum for the
       next burst, and a codeword would read ``parity_ok`` 0.
     - minor
     - The check sum, the read count and ``parity_fail`` are cleared when the
       framer takes a burst, besides their resets.
     - bench run ``parity`` (a core reset during the syndrome reads, then a
       clean burst whose record is number 0 with ``parity_ok`` 1)
   * - E7
     - The plan gave the longest chain as 1,100 flops, and group 1's 2,201
       flops make one chain of 1,101.
     - minor
     - The plan takes the chain lengths from the release 1.0 layout (1,066
       to 1,101).
     - chain description and scan shift simulation of the ECO layout
   * - E8
     - Microarchitecture named rows 7 and 15 as layers in flight together
       on column 16, but rows 7 and 15 are never adjacent in the layer order.
     - minor
     - Only rows 15 and 0 at each iteration boundary are named.
     - none needed, a wording fault
   * - S1
     - Each spare flop has ``CLK`` on a tie-low net, and the timer reports such
       a pin as an unclocked register pin in a three-cell netlist. If the
       sign-off's check of unconstrained paths counted it, release 1.2 would
       fail with 106 such pins in every mode.
     - serious
     - None needed. The sign-off's ``constrained`` check passed 26 of 26 items
       on a trial layout of the pool, with the clock pins tied.
     - run r19 (trial run of ``constrained``, ``structure``, ``equiv``,
       ``rtl`` and ``frozen``), and the whole sign-off of release 1.2
   * - S2
     - The chain checks count every flop with a scan input, so 8,792 scan
       flops would meet 8,686 on the chains, and the chain description, the
       hand-off and the floorplan check would fail.
     - serious
     - A flop named ``spare_*`` whose scan input is on a tie cell is counted
       apart, and one that a fix joins to a chain counts again.
     - chain description and floorplan check of release 1.2
   * - S3
     - The plan clocked a spare flop through a spare buffer from a leaf's
       input, but 935 of the 1,224 leaves are inverters, so the flop would
       capture on the falling edge, and the cluster held only ``inv_1``.
     - serious
     - The second inverter of each cluster is an ``sg13g2_inv_4``, the
       commonest leaf, and the fix takes a spare of the leaf's own polarity.
     - mix check of the spare check; the timing of a later fix
   * - S4
     - Few clock leaves have a free slot near a cluster (group 3 has 6 such
       leaves, a median of 1,228 um away), and gated trees have fewer.
     - moderate
     - The fix hangs its leaf spare on the leaf's input net (at most seven
       pins), and the procedure names gated trees and the enable MUX2.
     - the timing and clock report of a later fix
   * - S5
     - A flop's ``SCE`` on the nearest scan enable leaf breaks the fanout
       limit, since 1,086 of 1,096 leaves drive eight pins.
     - serious
     - The procedure splits a full leaf onto a spare buffer that it drives,
       and the flop takes the freed slot.
     - the electrical check and scan shift run of a later fix
   * - S6
     - 110 of 278 reset nets driven by logic are full, and a register without
       reset needs ``RESET_B`` high, for which each tie-high net has one slot.
     - minor
     - The procedure takes the slots that the used spares free on the tie
       nets. A second tie-high would take the pool over 2%.
     - the electrical check of a later fix
   * - S7
     - A fix's sign-off that keeps ``clock_tree`` fails on any added sink.
     - moderate
     - The procedure lists the joined spares and their leaf nets under
       ``except``, with the reason.
     - the ``frozen`` check of a later fix
   * - S8
     - The database refuses connections to dont_touch cells, so a stage that
       marks each spare as it creates it stops at its first tie pin, and a fix
       stops unless it clears the mark.
     - moderate
     - The stage sets dont_touch after every tie net is connected, and the
       procedure clears and sets it again.
     - the stage's own run (run r19)
   * - S9
     - The cells of a cluster spread up to 76 um from its centre, not 8 um,
       and the nearest spare of some types lies up to 262.6 um from a cell.
       The reach in the plan came from cell centres rounded to 5 um.
     - moderate
     - The reach is measured from exact cell centres, and the plan gives the
       spread (79 um at worst in the final plan) and the worst nearest spare of
       each type (261.5 um) as figures.
     - plan log and spare check of release 1.2
   * - S10
     - The claim that a fix draws on its two or three nearest clusters does
       not fit the reach: the second and third nearest lie up to 483 and 613
       um away.
     - moderate
     - The claim is dropped, and the plan gives both distances.
     - plan figures in Physical design, section Spare cells
   * - S11
     - 16 of 53 clusters lie in the decoder's channels, which are kept for
       the macro buses.
     - moderate
     - The plan takes sites outside the channels where one serves. The 16
       clusters stay, because the channels' own cells lie over 250 um from
       any site outside them.
     - spare check (reach) of release 1.2
   * - S12
     - The goal of 30 rerouted release nets had no support, since 185 tie pins
       lay under release Metal2 wires of 140 nets.
     - moderate
     - A site is taken only where each pin to connect has a free Metal2 track.
       The trial route then moved no release net.
     - stage report and ``nets_rerouted`` of the sign-off (run r19)
   * - S13
     - The plan did not say how the equivalence, RTL, structure and frozen
       checks treat 106 new registers and 1,007 open outputs.
     - moderate
     - The configuration excepts ``spare_*`` under ``[frozen]``. The trial run
       passed ``equiv``, ``rtl`` and ``structure`` with no further entry.
     - run r19 (trial run)
   * - S14
     - The mix table's rows summed to 624, not 583, and counted the flow's
       leaf and repair buffers among the patch's gates.
     - minor
     - The table counts the patch's 537 gates alone.
     - none needed, a counting fault
   * - S15
     - Every tie-low net carries eight pins, so a fix cannot tie one more
       input low.
     - minor
     - The procedure takes the slots that the used spares free. A sixth
       tie-low cell would take the pool over 2%.
     - the electrical check of a later fix
   * - S16
     - The pool has no antenna diode, which a metal-only fix cannot add.
     - minor
     - None in the pool. The procedure cures an antenna miss by a jump to a
       higher layer near the gate, which needs no cell.
     - the antenna check of a later fix
   * - U1
     - The decoder's chunk end ran from ``_0648_`` (layer complete at position
       15) through three new gates in two clusters 700 um apart, across the
       decoder twice, to ``_2181_``. An estimate with wires from the placement
       gave the decoder's state and error flops -2.2 ns of setup slack at
       slow, against +1.75 ns in release 1.2.
     - serious
     - ``_2181_`` already ands its input with ``_0648_``, so the new input is
       ``_1007_`` or (READ, position 15 high bit and a count past the last),
       formed from registers, and ``_0648_`` enters only the error term. Each
       gate stands near a release cell that the fix names.
     - whole sign-off of release 1.3, worst path through the fix's nets
       (``scripts/fix_paths.tcl``)
   * - U2
     - Gates of drive 1 drove branches of 400 to 900 um, and a ``nand3_1`` of
       the check sum drove 615 um to its new loads. The estimate gave 17 core
       pins over the 1.0 ns slew limit, and ``read_index[5]`` drove 9 loads
       against the fanout limit of 8.
     - serious
     - Long branches go through a spare ``buf_2`` or ``inv_4``, gates stand
       beside their weak drivers, and the spare choice fails on a net over 8
       loads. Bit 5 comes from its inverter.
     - electrical check of the sign-off (18 pins over, the bond pads alone);
       ``scripts/spare_fix.py`` on a fix that loads ``read_index[5]``
   * - U3
     - The read error was formed from the granted request's nand (``eco_parity_net_189``),
       whose new load took 0.3 ns from the framer's request and release and
       left the error flop +0.07 ns.
     - moderate
     - The read error is formed from the state, the request and the count
       alone, so ``eco_parity_189`` gains no load.
     - whole sign-off of release 1.3
   * - U4
     - A record that a byte index past 35 ends was not counted in the record
       number, so the next record carried the same number and its loss showed
       no gap.
     - moderate
     - The record number counts every record that ends (``byte_index >=
       LAST_BYTE``), by two pin moves onto the new end term.
     - upset cases ``framer.byte_index``, which expect the gap
   * - U5
     - A one-bit upset of the framer state to a legal code (00 to 01 while
       idle, 01 to 00 while reading, 10 to 00 while writing) stops the output
       until a core reset, and no error is reported.
     - moderate
     - None in release 1.3. The specification promises recovery from illegal
       codes and counts past the last step only, and says that an upset to a
       legal code can stop the chip. A check in the scheduler that the framer
       runs, or a framer time-out, belongs to the next base tapeout.
     - none; listed in the README
   * - U6
     - The specification promised a return to idle in the next cycle but said
       nothing of the counters, nor that the flagged record can be another
       burst's.
     - moderate
     - Specification, section Upsets, gives each counter's rule, the records
       that an upset may spoil, and that the flagged record is the first one
       written.
     - upset cases
   * - U7
     - An upset to a value inside a counter's range (``read_index`` 32 to 96,
       ``byte_index`` 10 to 0, ``iterations`` 3 to 1) spoils a record without
       the error bit, and a read ended early leaves bytes of the previous
       record in the payload.
     - minor
     - None. The specification says that only codes outside the legal range
       are reported and that a flagged record may hold bytes of the previous
       one.
     - none
   * - U8
     - Ending the read on ``column_last`` alone let an upset of
       ``column_last`` during the 16 information reads end the read with the
       request high and the region never released, where release 1.2 was
       exposed only during the check reads.
     - minor
     - The read ends on ``column_last`` with the request low, through a spare
       inverter of the request on ``eco_parity_12``.
     - upset cases ``framer.read_index`` (the read of index 127 ends)
   * - U9
     - The goal on nets rerouted equalled the plan's count with no margin, so
       any change of the spares or one net moved by the router would miss
       it.
     - minor
     - The goal is computed again from each new plan of the spares before
       its stage runs (64 nets and the fill in the last), and the stage lists
       every net that it moves outside the plan.
     - frozen check and goals of the sign-off; the stage's
       ``5_eco_upset_changes.txt``
   * - O1
     - The plan's slews come from placement parasitics, which read 1.02 to
       1.27 times lower than the sign-off's on the same nets of release 1.3.
       Scaled so, ``_0218_`` (0.72 ns), ``order_slot_repair_n`` (0.71 ns,
       three pins up to 173 um) and ``_0098_`` (0.68 ns) come within 0.1 to
       0.15 ns of the 1.0 ns limit, which a detour of the router can take.
     - moderate
     - The slot's bit 4 gate takes the repair from the buffer towards the
       error gates, so the ``o21ai`` drives its two neighbours alone.
       ``_0218_`` keeps its 121 um branch, since no spare stands nearer to its
       driver, and a buffer there would add the same wire before it.
     - electrical check of the sign-off at every corner
   * - O2
     - The estimate's setup slacks (2.57 ns through a fix net at the least)
       were set beside the sign-off's figures before the fix, but the same
       estimate reads 0.16 to 0.51 ns more optimistic than the sign-off on
       release 1.3 (2.50 ns against 2.00 ns through ``burst_take``).
     - minor
     - Physical design states how the estimate was made, and the record takes
       the figures after the fix from the sign-off's parasitics
       (``scripts/fix_paths.tcl``).
     - fix paths of the sign-off run
   * - O3
     - The plan quoted 1.60 to 6.86 ns of setup slack before the fix, smallest
       through ``_0117_`` and ``new_go``, which no run gave. The run gives
       2.00 ns (through ``burst_take``) to 6.86 ns.
     - minor
     - Corrected from a run on the 23 nets that the fix joins.
     - none needed
   * - O4
     - The plan quoted 0.56 ns of hold slack at fast, a figure of the slow
       corner. At fast the least is 0.30 ns (``_0041_``). The fix only
       lengthens these paths.
     - minor
     - Corrected.
     - fix paths of the sign-off run at fast
   * - O5
     - The timing run behind the plan covered an earlier set of nets and
       missed 10 of the 25 that the fix joins.
     - minor
     - Run again on the nets of the plan (``FIX_NETS``).
     - none needed
   * - O6
     - Physical design called ``_0217_`` and ``_0218_`` the inverted oldest
       terms of regions 1 and 2. They are the oldest terms, and an inverted
       reading would flag every cycle in which region 1 or 2 is the oldest.
     - minor
     - Corrected. The gates were right.
     - random comparison of the layout netlist, equivalence run
   * - O7
     - The upset cases made cycles only with slots 1 to 3 complete and
       regions 0 to 2 held, and the gate-level run covered the region word
       alone. Slot 0 in a cycle, region 3 held (the mux's second input), four
       held items, both words at once and an upset in a cycle with an
       allocation ran in no simulation.
     - moderate
     - 64 cases with all four slots complete or all four regions held, and a
       gate-level run of the slot word. Other sets of three held items do not
       come up in the bench's traffic, because the scheduler allocates the
       lowest free item and the port holds the first region, and the upset
       runner deposits one register at a time. Those states are covered by
       the random comparison of the planned gates with the patched RTL
       (8.4 million patterns in the review, every state of each word's
       registers) and by the equivalence proof, not by a run.
     - upset cases, ``make order-gates``
   * - O8
     - The tie net ``spare_c07_hi0`` loses all seven of its loads, so
       ``spare_c07_tiehi_0`` drives a net with no load, which no earlier fix
       left.
     - minor
     - None in the plan. The sign-off's structure and layout-versus-schematic
       checks and the spare check judge it on the layout.
     - structure and lvs of the sign-off, ``make order-spare-check``
   * - O9
     - The specification said the repair waits for a cycle with no slot or
       region allocated, where the RTL waits only for no allocation of that
       word.
     - minor
     - Reworded.
     - none needed
   * - O10
     - The goal on nets rerouted equals the plan's count with no margin, so
       one held net that the router lets go misses it.
     - minor
     - The goal stays at the plan's 59 nets and the fill. The stage holds
       every other routed net and lists any that it lets go or moves.
     - goals of the sign-off, the stage's ``5_eco_order_changes.txt``
   * - G1
     - The binary pointer of ``async_fifo`` cannot be reloaded from its Gray
       pointer once the mismatch register has acted. ``write_gray`` and
       ``read_gray`` are loaded at every edge with the Gray code of
       ``*_binary_next``, so an upset of ``write_binary[b]`` in cycle t is
       copied into ``write_gray`` at edge t+1. The mismatch register, as the
       plan defines it for every group, is set at edge t+1 and acts at edge
       t+2, which reloads the binary pointer from a Gray pointer that already
       carries the upset. The pointer stays 2^b away and the reader takes up
       to 15 (sample FIFO) or 31 (output FIFO) stale or overwritten words.
       The store at edge t+1 also goes to ``storage[write_binary]`` with the
       upset address.
     - major
     - The FIFO check is combinational and acts at edge t+1. With
       ``^write_binary != write_parity`` the binary pointer is loaded with
       ``gray_to_binary(write_gray) + write_accept``, where ``write_accept``
       and the storage address use the repaired value in the same cycle, and
       ``write_gray`` keeps its value. The read side works the same way. The
       flag to the framer may be registered.
     - flip cases of every bit of both FIFOs' binary and Gray pointers,
       empty, partly full and full (``make flip-cases``, run r29)
   * - G2
     - The step check passes a one-bit upset of a synchronizer stage that
       moves the pointer by exactly one step. Adjacent Gray codes differ in
       one bit. With the sample FIFO empty at ``w = r = 5``, a flip of bit 1 of
       ``u_write_to_read.q`` turns Gray 5 (0111) into Gray 6 (0101), a step
       of +1 that lies inside the window of the faster side. ``empty`` falls,
       the parser pops ``storage[5]``, which was written eight words earlier,
       and ``read_binary`` becomes 6. In the next cycle the synchronized
       pointer is back at 5, one step behind the read pointer, so ``empty``
       stays low and the parser goes on popping stale words until its pointer wraps round to the write pointer. These words can hold a stale
       configuration header followed by sample words, which the parser then
       writes into CORR_SHIFT, MS_SCALE or CRC_INIT for every later burst. The
       table of the specification says that the check sees any one-bit upset
       of a synchronizer stage.
     - major
     - Each side uses the older of its last two synchronized samples
       (``pointer_synced_used`` is the one of ``q`` and ``q_previous`` that is
       nearer the local pointer). An upset that lasts one cycle then never
       moves ``empty`` or ``full`` the wrong way, and legal moves are delayed
       by one cycle. The window and its hold are dropped, and the
       specification states that upsets of a synchronizer stage are masked
       and not reported.
     - flip cases of every bit of both stages of each synchronizer (``make
       flip-cases``), and for the sample FIFO's reader, which takes the newer
       pointer again, its range check
   * - G3
     - The step check fires without an upset when ``rst_out_n`` is released
       while the framer waits in its write state. ``rst_output_core_n`` is
       released two core cycles after the pad and ``rst_output_side_n`` two
       ``clk_out`` cycles after it. The framer writes into the FIFO in the
       cycles between, while ``u_write_to_read`` at the read side is still in
       reset at zero, so its first value after the release is four steps
       ahead of the previous one. The bench runs below recorded a step of 4 at
       the read side of the output FIFO after 8 of 10 output resets (five seeds), against
       the window of 3. The error bit is then set with no upset. If the hold
       compares with the last accepted value, no later value is accepted and
       the port stops.
     - major
     - The fix of G2 removes the window. In addition the write side of each
       FIFO reads as full until the reset of the read side, taken into the
       write clock by a ``sync_2ff``, has ended, so that no word is written
       into a FIFO whose reader is in reset.
     - bench runs ``reset_out`` and ``reset_all`` with the guard watch
       (``make r2-guards-off-bench``, run r29)
   * - G4
     - The parity register of the framer's first group takes the parity of
       the next value of ``column``, ``column_high``, ``read_index`` and
       ``frame_post_request``, which all depend on ``frame_post_grant``. The
       path from ``u_schedule.current_columns[0]`` through the posterior
       arbiter to ``column_high`` is the worst setup path of release 1.4
       (+0.066 ns at sign-off, +0.011 ns in the hand-off timing of the slow
       corner). A parity tree of 23 bits adds about five XOR levels behind its
       end, so the goal of +0.066 ns cannot be held. The next values of the
       decoder's 32-bit ``outstanding`` and 46-bit write-back groups depend on
       ``layer_complete`` and ``write_issue``, which come from the same
       ``current_columns`` and ``hazard`` logic.
     - major
     - The parity of the next value is formed for both outcomes of the late
       signal and selected by it: ``parity_granted`` and ``parity_held`` from
       registers alone, then ``frame_parity <= frame_post_grant ?
       parity_granted : parity_held``. The same is done with
       ``layer_complete`` and ``write_issue`` for the decoder groups. Then one
       mux lies behind the late signal, as for ``column`` itself.
     - sign-off timing of release 2.0 (run r31: setup +0.300 ns, the framer
       not among the worst paths)
   * - G5
     - The correlator and phase estimate group has no action. Neither
       ``tone_corr`` nor ``tone_phase`` has an illegal-code path or an
       ``fsm_error`` output. The group also holds two bursts at once in
       back-to-back traffic: ``burst_open`` and ``sample_count`` of burst
       N+1, whose header follows the last sample of burst N, and
       ``collecting``, ``search_*`` and ``last_pending`` of burst N during
       the 51 cycles of its phase search. A reset of the whole unit on a
       mismatch would spoil burst N, which is no longer being received.
     - moderate
     - The group is split in two. The receive group (``burst_open``,
       ``sample_count``) closes the correlator's burst (``burst_open <= 0``)
       and leaves the slot to the end-of-burst time-out. The completion group
       (``collecting``, ``collect_slot``, ``search_*``, ``last_pending``,
       ``last_slot``, ``estimate_pending``) clears its own state as
       ``obs_flush`` does and leaves the slot to the time-out too. Each
       reports through a new ``fsm_error`` output of ``tone_corr``.
     - flip cases of both correlator groups, back to back
       (``make flip-cases``)
   * - G6
     - An upset of the parser's ``burst_open`` from 0 to 1 in IDLE, in the 51
       cycles after the last sample of a burst, aborts that complete burst.
       The parity mismatch enters the illegal-code path, which sets
       ``truncate = burst_open``. ``burst_abort`` then frees the slot that
       ``receive_slot`` still names, which is FILLING while its phase search
       runs, clears the phase collection of ``sample_slot``, and counts a
       drop. The burst is no longer being received, so the rule does not
       allow its loss.
     - moderate
     - On a parity mismatch the parser truncates only when
       ``burst_open && state == BURST``. A burst that only one of the two
       registers shows is left to the end-of-burst time-out.
     - flip case ``parser.burst_open`` while idle after a burst
       (``make flip-cases``)
   * - G7
     - A FILLING slot whose code fails parity after the parser has stopped
       receiving into it is rebuilt as FREE, but the correlator still
       completes it. In back-to-back traffic the next header takes the lowest
       free slot, which can be that one. ``obs_done`` of the old burst
       arrives up to 51 cycles later, the slot goes READY while the new
       burst has about 50 of its 1,024 samples, and pass 1 starts on
       observations that are mostly stale. The new burst's own ``obs_done``
       later finds the slot STARTED and is ignored. Its header arrived after
       the upset, and its record is wrong.
     - major
     - A slot whose code fails parity is rebuilt as FILLING when
       ``receive_slot`` names it and no entry holds it, whether or not the
       parser still receives. Either ``obs_done`` makes it READY, or the
       end-of-burst time-out frees it with ``obs_flush``. Any other path that
       frees a FILLING slot issues ``obs_flush`` for it.
     - flip cases of each slot code in each phase (``make flip-cases``)
   * - G8
     - ``full`` and ``empty`` of both FIFOs are control registers of the
       specification's table but have no guard. ``empty`` from 1 to 0 on the
       output FIFO makes the serializer pop a word that is not written, which
       puts ``read_binary`` one ahead and lets it send up to 31 stale bytes
       mixed with the bytes that the framer writes meanwhile. A stale
       ``out_sop`` byte followed by the rest of a real record gives a 36-byte
       record that the receiver accepts, with no error bit. ``full`` from 1
       to 0 lets the framer overwrite unread bytes.
     - moderate
     - Each flag gets a second copy, and the FIFO reads as full when either
       copy of ``full`` is set and as empty when either copy of ``empty`` is
       set. A one-bit upset then only delays a word by one cycle.
     - flip cases of ``full``, ``empty`` and their copies
       (``make flip-cases``); at the sample FIFO's writer a word that a flipped copy stops
       is reported
   * - G9
     - The repair flags of the sample and output sides reach ``unit_error``
       through a ``sync_2ff`` as levels. A flag of one ``clk_out`` cycle is
       high for two or three core cycles. When it is high in the cycle before
       the framer writes byte 0 and in that cycle, ``error_sticky`` is set in
       that record and stays set for the next, so two records carry the error
       bit against point 3 of the rule. A flag held in its own domain, as the
       list of upsets proposes, has no clear and would mark every record.
     - moderate
     - Each side toggles a flop when it repairs, the toggle is taken into the
       core clock by a ``sync_2ff``, and an edge detector gives one core cycle
       of ``unit_error``.
     - every flip case checks the error bit on exactly one record per error
       pulse (``make flip-cases``)
   * - G10
     - The groups ``drop_count``, ``stored_drops`` and ``record_number``,
       ``error_sticky`` enter their unit's illegal-code path. An upset of
       ``drop_count`` while a burst is received truncates it. An upset of
       ``record_number`` while the framer reads ends the record and releases
       its region, and in IDLE sends ``frame_release`` and ``frame_done``,
       which clear ``framer_running`` in the cycle after ``frame_go`` and free
       the region just chosen while the framer starts reading it. Point 4 of
       the rule only asks that the count go on.
     - minor
     - A mismatch in these groups only raises the unit's ``fsm_error``.
     - flip cases of ``record_number``, ``error_sticky`` and the drop counts
       (``make flip-cases``)
   * - G11
     - The guards load stagger group 1 most, and it is already the longest.
       Counted from the plan (a parity and a mismatch register for each of
       the 20 groups, 46 timer flops, ``last_slot``, 22 FIFO flops, 6
       synchronizer flops for the flags and about 5 pulses), the guards
       come to about 121 flops, not 100, of which about 64 are in the
       scheduler and demodulator (group 1). With release 1.4's chains (1,100
       and 1,101 in group 1, 1,077 and 1,078 in group 2) the longest chain
       reaches about 1,133 and the shortest about 1,080, a spread of 4.9%
       against the limit of 5%.
     - moderate
     - The scheduler's guard registers get a unit clock of their own in the
       stagger table of ``tofino_core`` and are placed in group 2, and the
       documents give the count of guard flops per group.
     - the group balance check on release 2.0's final netlist (``make scan-groups``,
       run r31)
