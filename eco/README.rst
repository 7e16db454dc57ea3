Parity flag patch
=================

``parity.patch`` turns the RTL, model, testbench and test cases of release 1.0
into those of release 1.1, in which bit 2 of record byte 0 is ``parity_ok``
(Parity flag ECO). The files of release 1.0 stay as they are in the
repository, and the patch is applied to a copy of them.

Framer
------

``out_framer`` is the only RTL module that changes. After the 16 information
columns it reads the posterior region once more, one read for each of the 81
non-zero blocks of ``BASE_SHIFT``, row 0 to row 15 and in ascending block
column within a row. The read table is built from the package by a constant
function, so the package stays the only copy of the code. The region is
released when the last of the 97 reads is granted.

Each returned column of hard decisions is held in ``column_bits``, as the
information columns are. It is rotated there to ``t[k] = b[(k + s) mod 16]``
and added into ``check_sum`` by XOR. At the last block of a row a non-zero sum
sets ``parity_fail``, and the sum is cleared. Byte 0 is written only after the
last block has been added, with bit 2 = ``!parity_fail``. The payload and the
CRC take the information columns alone, as before.

The shift and row end of each read are taken from the table when the read is
granted and travel with it through the two-stage read pipeline, so that the
rotation and the row check start from flip-flops.

.. list-table:: New registers
   :header-rows: 1

   * - register
     - bits
     - contents
   * - ``read_index``
     - 7
     - reads granted for the record, 0 to 97
   * - ``column_high``
     - 1
     - bit 4 of ``frame_post_column``, whose bits 3:0 remain ``column``
   * - ``read_shift``, ``read_row_end``
     - 5
     - shift and row end of the read whose data the macros return next
   * - ``check_valid``
     - 1
     - ``column_bits`` holds a block of the syndrome reads
   * - ``check_shift``, ``check_row_end``
     - 5
     - shift and row end of the block in ``column_bits``
   * - ``check_sum``
     - 16
     - XOR of the rotated blocks of the current row
   * - ``parity_fail``
     - 1
     - a row of the record has had a non-zero sum, cleared when the framer
       takes a burst

These are 36 flip-flops. Every register of release 1.0 keeps its name.
``frame_post_column`` and ``frame_post_request`` still come straight from
flip-flops. ``column`` now loads the low bits of the next read's column from
the table, ``column_valid`` is set for the 16 information reads only,
``frame_release`` and ``frame_post_request`` follow the last of the 97 reads,
and the state machine enters ``FRAME_WRITE`` on the last syndrome block.
``payload``, ``crc``, ``column_bits``, ``column_last`` and the record header
registers keep their next-state functions.

Model, cases and testbench
--------------------------

The model sets ``parity_ok`` from the syndrome of the signs of all 512 final
posteriors (``parity_satisfied``). Its self-test checks a clean codeword,
every single flipped bit, the framer's row-by-row rotated form against the
model's syndrome, and a valid codeword with a wrong CRC through
``decode_burst``.

Every case is generated again. The stimulus files are unchanged, and in the
records only bit 2 of byte 0 differs from release 1.0. The new case
``parity`` (Reference model, section Test cases) holds 13 bursts.

Bench runs ``config`` and ``malformed`` are joined into one entry,
``+test=config +then=malformed``, which runs ``malformed`` after ``config``
and a reset of all three reset pins. The two have the same settings, both
start from the reset values of the registers, and ``config`` leaves the
registers changed, so the reset between them is also checked. This frees the
twelfth entry for ``+test=parity``.

Run ``parity`` sends the first nine bursts of its case back to back and the
last four one at a time into an empty chip. The first single burst gives the
number of core cycles from its last sample word to ``out_sop``. The next two
get an output reset of 1 us and a core reset, each 40 core cycles before the
``out_sop`` so timed, which falls inside the 81 syndrome reads. The record under the output reset must
come out whole after the release, and the burst under the core reset must be
lost, with the port quiet until the last burst brings record number 0. The
run fails unless the records show the flag pairs (1, 1), (0, 0) and (1, 0) of
``parity_ok`` and ``crc_ok``.

The syndrome reads of a burst alone in the chip take 81 consecutive cycles.
With two bursts in flight they wait for banks that the decoder and the
demodulator leave free, and the workload run measures 1,538 cycles a burst
against 1,540 in release 1.0 and the specification's limit of 1,600.

Applying the patch
------------------

``make parity-source`` makes the patched copy in ``build/parity`` from the
committed files, and every later step of release 1.1 starts from it:

.. code-block:: sh

   rm -rf build/parity && mkdir -p build/parity
   cp -r rtl tb model tests design.json build/parity/
   patch -p1 -s -d build/parity < eco/parity.patch
   python3 scripts/eco_source.py build/parity

The last command rewrites the copy's ``design.json`` so that every path in
``files``, the bench's ``files`` and ``data``, and ``model`` starts with
``build/parity/``, and every bench ``plusargs`` entry ends with
``+cases=build/parity/tests/cases``. Runs go from the project root. The patch
is a unified diff with ``a/`` and ``b/`` prefixes, made with ``diff -ruN``
between a copy of the committed files and the edited copy.

Upset recovery patch
====================

``upset.patch`` turns the RTL of release 1.2, that of the parity patch, into
that of release 1.3. It is applied after ``parity.patch`` to the copy in
``build/upset`` (``make upset-source``), and changes two modules and no
register. The testbench, the model and the cases stay those of release 1.2.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``out_framer``
     - The read ends at every ``read_index`` from ``LAST_READ`` up, and an
       index above ``LAST_READ`` is reported (``fsm_error``) while the request
       stands. ``FRAME_READ`` ends on ``column_last`` with the request low,
       not on the last check read, which an index of 127 never reaches since
       the ending read wraps it. The record and its count end at every
       ``byte_index`` from ``LAST_BYTE`` up, and an index above it is
       reported. ``check_sum`` is cleared with ``parity_fail`` when a record
       starts.
   * - ``ldpc_schedule``
     - The chunk ends at layer 15 of iteration ``iterations - 1`` or of any
       later one (``iteration_over``, 4 and up, or 3 in a chunk of 3, since
       the scheduler gives 3 or 4 iterations), and a chunk that ends on
       ``iteration_over`` is reported.

``column`` keeps its load from the read table for every index but the last,
as before, because no read follows the end. Release 1.3 is a metal-only fix
(Physical design, section Metal-only fixes), so the patch is written in the
terms that the spares can carry: each change replaces an equal compare by a
compare from the last step up, whose net already exists in release 1.2's
netlist or takes a few gates, and every error term comes from registers.
``eco/upset_fix.tsv`` gives the same change as gates on release 1.2's final
netlist.

Order word patch
================

``order.patch`` turns the RTL of release 1.3 into that of release 1.4. It is
applied after ``parity.patch`` and ``upset.patch`` to the copy in
``build/order`` (``make order-source``), and changes ``burst_sched`` alone.
No register is added, and the testbench, the model and the cases stay those
of release 1.2.

.. list-table::
   :header-rows: 1

   * - signal
     - change
   * - ``region_found``
     - New, high where one held region is the oldest, from the search that
       gives ``oldest_region``.
   * - ``slot_repair``
     - Slot 0 or 1 is complete, no complete slot is the oldest
       (``ready_found`` low) and no burst is taken. Bits 1 to 4 of
       ``slot_order`` are set.
   * - ``region_repair``
     - Region 0 or 3 is held, no held region is the oldest and no burst
       starts (``new_go`` low). Bits 1 to 5 of ``region_order`` are set.
   * - ``fsm_error``
     - Also set by either repair.

A cycle needs three held items, and any three of the four slots include slot
0 or 1, any three regions region 0 or 3, so these terms cover every cycle and
cost one gate input each. A word with the set bits is a total order whatever
the others hold: slots 0 and 1 come before slots 2 and 3, and regions come in
turn but for the pair 0 and 1. The repair waits for a cycle without an
allocation, because an allocation writes the pairs of the new item in the same
cycle. ``eco/order_fix.tsv`` gives the same change as gates on release 1.3's
final netlist (Physical design, section Metal-only fixes).
