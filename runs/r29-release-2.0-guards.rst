r29: release 2.0's guards, the upset enumeration and the equality with release 1.4
==================================================================================

Release 2.0 guards the core's control registers against one-bit upsets
(Specification, section Upsets in release 2.0; Microarchitecture, section
Release 2.0). This record covers the runs that judged the RTL: the upset
enumeration on release 1.4's RTL before any guard was written, the same list
on release 2.0's RTL as the guards were built, and the checks that release
2.0 with its guards held off equals release 1.4.

Enumeration on release 1.4
--------------------------

``tests/upset/flips.tsv`` flips every bit of the 277 listed registers in each
of their 412 phases. On release 1.4's RTL (``make flip-cases-1.4``, working
tree of commit 19afb70, 8 processes, 109 s) 598 of 1,113 cases passed and 515
failed as ``tests/upset/flip_misses_release_1.4.txt`` lists them. Of these,
186 break the rule itself and 329 keep the chip running without a report.

.. list-table:: Release 1.4's rule breakers by mechanism (first list, before the report column was set)
   :header-rows: 1

   * - cases
     - mechanism
   * - 52
     - a decoder chunk never ends (a column stays outstanding)
   * - 23
     - a demodulator pass never ends (the column count misses its end)
   * - 15
     - a unit loses its done, or an entry enters the run state of an idle unit
   * - 18, 18
     - slot and region codes (leaks, extra records, two bursts in one region)
   * - 18
     - the correlator loses the end of a burst and its slot stays filling
   * - 12
     - the framer state flips of design review row U5 and its hand-shakes

The three U5 cases, as the bench reports them on release 1.4:

.. code-block:: text

   framer.state@idle:0: no unit reported an error in 16 cycles
   records stopped: none for 8016 cycles, 1 records checked, 5 bursts sent
   framer.state@read:0: no unit reported an error in 16 cycles
   records stopped: none for 8016 cycles, 0 records checked, 4 bursts sent
   framer.state@write:1: no unit reported an error in 16 cycles
   records stopped: none for 8016 cycles, 0 records checked, 5 bursts sent

Release 2.0
-----------

The guards went in over four commits (031e1db, a7f7e4f, b3b85de, 19afb70),
each after the whole list had shown a case that broke the rule: spurious
start pulses of the decoder and the framer (start checks), a sample FIFO flag
that dropped a word unseen (the FIFO now takes every word and reports one that
a flipped copy of full stops), and the order words, whose upset to another
total order the rule lets pass unreported. At 19afb70:

.. code-block:: text

   flip cases: 1353 passed, 0 expected misses, 0 failed of 1353 in 112 s with 8 processes
   upset cases: 175 passed, 0 expected misses, 0 failed of 175
   bench compare: 12 runs on 3 builds, every log as release_1.4's
   equivalence of build/integ/r2_equal/synth/synth.v (r2 with GUARDS_OFF) and the RTL of build/order: proved

The 1,353 cases are the 1,113 of ``flips.tsv`` and 240 on the guards' own
registers. The bench comparison runs every bench run with the guards off, with
them on and on release 1.4's sources; the logs with the guards off equal
release 1.4's line for line, and with them on every line but those that give
a latency or a reset's time, and the bench's guard watch saw no guard fire.
Lint gives release 1.0's eight warnings with the guards on and off.

Synthesis counts 8,826 registers with the guards and 8,688 with them held
off, 138 guard registers (Microarchitecture, section Release 2.0).

Not run
-------

Each case has one trigger and one seed, with two-state simulation. Two upsets
at once and upsets during a reset were not run. The gate-level runs of the
final netlist cover the framer state, the read index and both order words
only (run r30).
