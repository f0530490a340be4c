Akepa-LAB testbench
===================

The top-level testbench ``akepa_tb`` instantiates ``akepa`` once as ``dut`` and checks it from
its ports alone. It drives the west stream from a test case, checks every east beat against the
expected stream of the same case, and acts as the controller of the register ring. ``scan_en``,
``test_mode`` and ``scan_in`` are tied to 0. The bench sets no parameters of the design, uses no
DPI and writes no files. One build serves every run, and the run is chosen by plusargs.

Clocks and sampling
-------------------

``clk`` runs at the period given by ``+period_ns``, except in the table run, where it runs at
25 ns whatever ``+period_ns`` says. The clocks are asynchronous and the specification fixes no ratio
between them, and only a core clock slower than the ring clock lets a ring packet reach the node
while the core is still copying the previous write. ``ring_clk`` runs at 20 ns, and its phase
against ``clk`` is derived from ``+seed``. All inputs are driven and all outputs sampled at falling
edges. A beat therefore counts as moved when valid and ready are both high at a falling edge,
because both hold until the next rising edge. Resets are changed a fraction of a cycle after
a falling edge and never on a rising edge, so the bench counts the same edges as the synchronizers.

Test cases
----------

The expected streams come from the reference model's test cases in ``tests/cases/<case>/``.

============== =============================================================================
file           contents
============== =============================================================================
west.hex       one 128-bit west beat a line
east.hex       the expected east beats, in order
ring.hex       request packets, each word as ``1hhhh`` and a line ``00000`` after each packet
release.hex    the number of accepted west beats before each packet may be sent
count.hex      the numbers of west beats, east beats and packets
============== =============================================================================

A missing file, a count that does not match its file, or a packet that is not a request to this
node with hop count 0 fails the run before any clock starts.

The first head of the numerics case plants small sums in phase B, whose preload is zero. In
``dO[1]``, columns 1, 21 and 45 are zero except at position 5, where a row operand of 1.0 meets an
element about 2^-29 below the pass bound. This leaves accumulators of 5, 1 and -6 in rows 0, 9
and 18, all in value slot 1 of the drain bus (lanes 1, 5 and 13), so the drain normalizer must
find a leading one at bits 2 and 0. The generator fails unless the expected east values of
``dS[1]`` are exactly these accumulators converted.

Checks in every run
-------------------

West stream
~~~~~~~~~~~

Every west beat that moves is counted against the starts sent since the last core reset. A start
counts once the header of its packet has been sent, for the ``4,096 M`` beats of its head, where
``M`` is the pair count that the bench last wrote to the pending set, in the same packet or an
earlier one. The run fails as soon as more beats have moved than the starts sent cover. The bound
is exact when every start is carried out. A refused start or pair count write still counts, which
only loosens the bound, as in the ring_meet, table and reset_sweep runs. A start that the reset
sweep finds carried out across a core reset is not counted, and neither are the beats of its job.

East stream
~~~~~~~~~~~

Every east beat is compared with the next expected beat. A mismatch prints the beat number, the
state, the row and the columns and stops the run through ``$error``. A beat after the last expected
one fails, and a run passes only once every expected beat has arrived. A beat that is valid and
not taken must stay valid with unchanged data in the next cycle, except around a core reset.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

``w_ready`` and ``e_valid`` must be low in every cycle from the second rising edge of ``clk``
after ``rst_n`` falls to the seventh rising edge after it rises, where the ports open.
``ring_out_valid`` must be low from the second rising edge of ``ring_clk`` after ``ring_rst_n``
falls to the fourth rising edge after it rises, where the first word is handled. After a core
reset no west beat may be accepted before a start has been sent again.

Ring responses
~~~~~~~~~~~~~~

The controller sends one queued word a ring cycle. The response to each request word must appear
on ``ring_out`` exactly one ring cycle later, plus the modelled ring delay of the run. It must carry
the header with the response bit set and hop count 0, the unchanged word count, a status from the
set allowed for that packet, and a write's data words echoed. Any other valid word on ``ring_out``
fails the run. Status reads may be answered with *accepted* or *core in reset*. A packet sent to
another node, or a response from another node, must come back word for word, with only a
request's hop count decreased by one.

Before every write the controller sends status reads back to back, with one idle word between
them, and sends the write after the first answer that shows neither *crossing* nor *core in reset*.
The packets of ``ring.hex`` are sent in order, each once its release count of west beats has been
accepted.

End of run
~~~~~~~~~~

After the last east beat the bench writes register 0x43 to refresh the snapshot and reads the
status register. *Last refused*, *sticky error*, *start queued*, *running* and *malformed* must all
be clear.

Watchdog
~~~~~~~~

A run fails after 100,000 ``clk`` cycles without a stream beat or a completed ring response, or
after 3,000,000 ``clk`` cycles in all.

Runs
----

Source and sink are always valid and ready unless the run says otherwise.

============ ========== ==================================================================
test         case       stimulus and checks
============ ========== ==================================================================
workload     workload   Three heads of eight chunks with the table written once. A delay of
                        31 ring cycles between ``ring_out`` and the controller models the other
                        engines on the ring. Prints the figure below.
west_stall   small      Four heads, the second start sent once the first has been taken. In the
                        first head ``w_valid`` drops at random, for stretches of 200 to 700
                        cycles, before the first beat of every item and after an odd beat in
                        the middle of every item. In the second it is high in one cycle of
                        every 2, 4 or 6, with the period and phase drawn again at the first beat
                        of every item, so the last beat of the head must be taken from a source
                        that is never valid twice in a row. From the last beat of the second
                        head on, ``w_valid`` is always high. The third and fourth starts are
                        sent only after the last beat of the head before has moved, so the
                        source holds the first beat of the next head while no start is queued.
                        The status poll goes ahead of the boundary, so the third start leaves
                        within one ring cycle of the last beat, and the fourth 200 to 2,199
                        cycles after it. No beat may have moved when either start is sent.
east_stall   small      ``e_ready`` is low before the first beat of every state (every 1,024
                        beats), twice inside every state, at random, and for stretches of 200 to
                        800 cycles.
stall        small      The first head's pattern of west_stall and that of east_stall together.
core_reset   small      Three ``rst_n`` pulses while the west and east streams move: 4 cycles,
                        300 cycles with a status read that must show the core reset, and 4
                        cycles placed 6 ps before a ``clk`` edge with ``w_valid`` high. After
                        each pulse the case restarts from its first packet and first beat, with
                        ``w_valid`` held high so that the first cycle with ``w_ready`` high moves
                        a beat. East beats before a pulse must match a prefix of the stream.
ring_reset   small      Three ``ring_rst_n`` pulses of 4 ring cycles while the job runs. The
                        first cuts a packet that would rewrite the pair count and queue a start,
                        which must be dropped. The second comes during the crossing of a sticky
                        error clear, which must still reach the core. The third comes while the
                        ring is idle and is followed by a write in the first allowed ring cycle.
both_resets  small      Random inputs with both resets high for 20 to 320 cycles, then both
                        resets together at their minimum lengths, then the whole case.
reset_sweep  small      The pending set is written without a start. In each of 100 repetitions
                        a start packet is sent and a 4-cycle ``rst_n`` pulse is placed at one of
                        ten points 2 ns apart in each of the first ten ring cycles from its
                        header. A start that was refused by the node or the core must start no
                        job, and a start carried out must start exactly one, which must produce
                        the whole stream. The run fails unless both outcomes occur.

                        Then ``rst_n`` falls 12 to 54 ``clk`` cycles before the node samples the
                        last data word of a write and stays low for 120 cycles. The write is a
                        start packet (0x40, count 2, ``M`` and the start) at every point and
                        16 table entries with bit 6 inverted at every second point. Status reads
                        follow until the crossing has ended. A write answered *core in reset* or
                        read as *last refused* must start no job and change no entry, so every
                        refused table write is followed by a start and the whole case. A start
                        that is not refused must run exactly one job with the whole stream.
                        Every write with ``rst_n`` falling 25 to 45 cycles before its last word
                        must be refused. Eight 4-cycle pulses, four with each packet at random
                        points from 15 to 50 cycles, are held to the same outcome rules alone,
                        because the node may not see them. A table write that was carried out
                        is written back.
ring_meet    small      Malformed requests that must write nothing: a packet cut short, a write to
                        address 0x50, a write of count 0, a write running past 0x43, a start
                        packet longer than its count, and reads at 0x81 or of count 2. A start
                        request for another node and a response from another node, which must pass
                        with only the request's hop count decreased. A command write with bit 0
                        clear, and a start with ``M = 0`` in one packet from entry 0x38 through
                        0x41 with entry 0x39 even (refused, sticky error set, nothing written),
                        followed by an error clear. A start behind a crossing write (*busy*, not
                        carried out), a status read behind a write, a start in one packet from
                        table entry 0x32 through 0x41, a start while a job runs (queued), a start
                        while one is queued and writes of the table and of ``M`` while a start is
                        queued (refused, sticky error set, nothing written), and the sticky error
                        clear with bit 0 clear and then set. The two queued jobs must produce the
                        case twice.
numerics     numerics   The whole case.
table        table      The whole case at a ``clk`` period of 25 ns, with a start while a job
                        runs and a new table written during a head. Each write is followed, after
                        one idle word, by a copy with bit 6 of every data word inverted, which
                        must be answered *busy* and must change nothing.
============ ========== ==================================================================

Figure
~~~~~~

The workload run prints ``FIGURE cycles_per_chunk N``. ``N`` is the number of ``clk`` cycles from
the cycle in which the header of the first ring write is sent to the cycle of the last east beat,
divided by the number of chunks (2 for every 4,096 west beats, 24 in this case) and rounded up. The
run fails if ``N`` is above 3,600.

Results
-------

Each run was measured at ``+period_ns=0.8928`` (the table run at 25 ns) with the plusargs of the
sign-off list. The both_resets run starts from Verilator's random initial state.

============ ============================================== ======== ===============
run          plusargs                                       time (s) result
============ ============================================== ======== ===============
workload     ``+test=workload``                             0.7      pass, N = 3452
west_stall   ``+test=west_stall +seed=1``                   0.5      pass
east_stall   ``+test=east_stall +seed=2``                   0.2      pass
core_reset   ``+test=core_reset +seed=3``                   0.2      pass
ring_reset   ``+test=ring_reset +seed=4``                   0.1      pass
both_resets  ``+test=both_resets +seed=5``                  0.1      pass
             ``+verilator+rand+reset+2 +verilator+seed+5``
reset_sweep  ``+test=reset_sweep +seed=13``                 4.4      pass
ring_meet    ``+test=ring_meet``                            0.2      pass
stall        ``+test=stall +seed=6``                        0.1      pass
core_reset   ``+test=core_reset +seed=7``                   0.2      pass
numerics     ``+test=numerics``                             0.4      pass
table        ``+test=table``                                0.3      pass
============ ============================================== ======== ===============

The twelve runs take about 7 s together. In the west_stall run the fourth start was sent 654
cycles after the last beat of the third head. In the workload run the five table and start packets
take 5,130 cycles from the first ring write to the first west beat, and the three heads then take
3,238 cycles per chunk. In the reset sweep 25 starts were carried out, 65 were carried out and then
cleared by the reset, and 10 were refused. Of the writes across a 120-cycle reset, all 43 starts
and 22 table writes were refused. Of those across a 4-cycle reset, two of each kind were refused
and two carried out.

Mutants
~~~~~~~

The runs catch 28 of the 30 mutants drawn over all modules of ``akepa`` and 19 of the 20 drawn in
control logic. The survivors are listed here, because no sequence of port values can show them.

============================================ ==========================================================
mutant                                       reason it changes no output
============================================ ==========================================================
reset value of a tile's ``tag_east`` set to  Every tile leaves reset in the same cycle, so the next
*arm*                                        tile sees one spurious arm cycle when reset falls and is
                                             armed with arbitrary flags. The drain bus tags upstream
                                             are reset to *idle*, and every request cycle of a window
                                             follows its own arm cycle, which re-arms that tile
                                             before any request reaches it. The drain normalizer
                                             takes only result cycles, so the spurious arm that
                                             leaves tile 7 is dropped as well.
reset dropped from a state buffer's          The register loads the SRAM enable of the cycle before,
``read_pending``                             and that enable is cleared by the same reset, so the
                                             register is clear from the second reset cycle on. The
                                             core logic sees at least two cycles of reset.
stage 2 of the eastward checkpoint haul's    Stage 1 is cleared in the first reset cycle, so from the
valid loaded during reset                    second one stage 2 takes its complement, which is the
                                             reset value of stage 2 as well.
============================================ ==========================================================

At the tile level the runs catch all 30 mutants and 19 of the 20 in control logic. The survivor
drops ``valid_operand`` from a lane group's clock enable. The group's clock then stops while a
position waits in its operand register with no valid position in the two cycles before it or the
cycle after it, and the whole group pipeline waits with it. This would show only if the group's
drain register were read before another position or preload reached the group. Such a lone
position does reach the tiles, because the sequencer holds the last position of a pass until the
previous pass has been drained, for example while the east sink stalls. The next pass has been
loaded by then and starts a few cycles later, so the group moves on with its pipeline intact, and
the window that drains the pass comes at least 8 cycles after the next pass's first position.

Directed tests and proofs outside the benches settle all four. The tile's directed unit
test (``tests/unit/tile_directed_tb.sv``, run by ``make mutant-tests`` with the unit tests) drives
one tile by the drain bus rules of the specification: it checks that the drain tag stays idle
through reset, which fails on the ``tag_east`` mutant, and it holds a pass's last position back by
two cycles with a drain-only window nine cycles later, which the tile's own interface allows and
which returns the previous pass's drain on the ``valid_operand`` mutant. The checkpoint haul's
stage 2 is proved (``make mutant-proofs``, abc pdr) unable to change any register or output of the
top's own logic, with the tiles, SRAMs and other instances cut out, under the assumption that
``core_reset`` lasts at least two cycles; a second proof shows that ``core_reset`` is ``rst_n``
delayed by five edges, so the specification's minimum reset gives it four. Both proofs fail on
their bad inputs (stage 3 loaded in reset, the assumption dropped, a delay of four edges). The
``read_pending`` mutant can change the buffer's ``read_data`` and the east end's ``preload_data``,
so its proof (``make mutant-proof-read-pending``) takes the east end and the preload return
together, with a helper invariant that ties buffer 0's read data to the reads still on their way
to a consumer. By k-induction at depth 2 on smtbmc with Yices, in about five minutes, no output and
no other register bit of the unit can differ. The unit holds no sum wider than 24 bits. abc pdr had
given no verdict in 30 minutes and smtbmc z3 none in 50. The proof ends in a counterexample when
buffer 0 flags its read data after a write instead of a read
(``make mutant-proof-read-pending-selftest``).

Sign-off's mutant runs also left a survivor in the west stream unit, where the term
``take || (|port_beats_left[27:2])`` of ``beats_enough_moved`` is stuck at 1. ``w_ready`` then
stays high for one cycle after the last beat of a head has moved, so the first beat of the next
head moves before its start has been taken. The runs missed it because every start was sent
before the head ahead of it had ended. The west_stall run now fails on it at the first beat of the
third head with ``west beat 8192 accepted beyond the 8192 beats of the starts sent``, and the
other eleven runs pass on it. ``make mutant-bench-selftest`` builds the bench on this mutant
(``beats_enough_moved`` in ``tests/unit/apply_mutant.py``) and passes only if the west_stall run
fails on that check.

Ring load run
-------------

The testbench ``ring_load_tb`` (``tb/ring_load_tb.sv``) places ``akepa`` at position 16 of a
register ring of 32 nodes. The other 31 positions hold ``akepa_ring_model``
(``tb/akepa_ring_model.sv``), a behavioural node that passes a word in one ring cycle, counts down
the hop count of a request, answers a request addressed to it word for word with the status
*accepted* and the data echoed, and keeps an image of its own pending set. The controller sends
into position 0 and receives from position 31, so every request and its response travel the whole
ring in 32 ring cycles. Requests for positions 17 to 31 pass through the DUT, and so do the
responses of positions 0 to 15.

Both streams are always open, as in the workload run of ``akepa_tb``, and ``clk`` runs at
``+period_ns`` (0.8928 ns by default).

Controller
~~~~~~~~~~

Every head is started by one round. A round carries the head's packets of the case one after the
other, each to every engine in ring order from position 17, so the DUT is served last and its own
writes are a whole round of packets apart. One idle word follows every packet. A head with a new
decay table therefore costs 81 ring cycles per engine and 2,592 per round, and a head that reuses
the stored table costs 5 per engine and 160 per round. The other engines get the DUT's packets
with every table entry XORed with their position plus 1, so a packet taken by the wrong node shows
in its image.

A write to a pending set whose start is still queued is refused, so a round that follows a start
waits until the DUT has taken that start. The controller writes register 0x43 and sends status
reads right behind it until one shows no crossing, and repeats this until *start queued* is
clear. The other engines are taken to run the same heads in step with the DUT, so the DUT's
status stands for all of them.

With ``+stored_table`` the table packets of the first head go out as a setup round that is not
measured, and the measured rounds carry the starts alone. With ``+no_others`` only the DUT's
packets are sent, each after a status read that shows no crossing, which gives a baseline on the
same 32-node ring.

Checks
~~~~~~

The checks follow ``akepa_tb``:

- every east beat is compared with the reference model's stream, and a beat past the end fails;
- ``w_ready``, ``e_valid`` and ``ring_out_valid`` must be low in the reset windows at power-up;
- every ring word must come back 32 ring cycles after it was sent, as the response of its target
  (header with the response bit and hop count 0, the same count, status *accepted*, a write's data
  echoed);
- the first west beat of a head must not be accepted before the header of its start was sent;
- after the last east beat the refreshed status must show *last refused*, *sticky error*, *start
  queued*, *running* and *malformed* clear;
- every model node must have taken exactly the writes and starts sent to it and must hold exactly
  their data.

Figures
~~~~~~~

================================== ===============================================================
line                               meaning
================================== ===============================================================
``FIGURE cycles_per_chunk N``      ``clk`` cycles from the header of the first write of the first
                                   measured round, to any engine, to the last east beat, divided
                                   by the number of chunks and rounded up
DUT's own first measured write     the same from the DUT's first write of that round
heads 1 to ...                     from the last east beat of head 0 to the last east beat, per
                                   chunk of the later heads
``OVERLAP head h``                 when the whole start packet of head ``h`` had reached the DUT,
                                   against the last west beat of head ``h-1``, and the gap from
                                   that beat to the first beat of head ``h``
``OVERLAP MISS``                   some start reached the DUT after the west stream had finished
                                   the head before
================================== ===============================================================

The run fails, with a nonzero exit status, if ``N`` is above ``+bound`` (3,600 by default). The
time at which the start reached the DUT is derived from the ring schedule and is exact to within
one ring cycle (22.4 ``clk`` cycles).

Cases
~~~~~

``gen_ring_cases.py`` writes the cases from the reference model into
``build/ring_load/cases/<kind>_h<heads>_m<pairs>/``, in the file format of ``tests/cases``, with
the generator named on the first line of every file. The cases are not kept in the repository.
The generator uses fixed seeds, and the runner writes a case again only when the generator or the
model is newer than the case. In ``new_table`` cases each head has a table of its own (decays
0.97, 0.9, 0.95 and so on), and in ``stored_table`` cases the table is written for the first head
only.

Running
~~~~~~~

The targets are defined in ``scripts/ring_load.mk``. They run from the project root, through a
Makefile that includes the fragment or with ``make -f scripts/ring_load.mk``.

.. code-block:: sh

   make ring-load          # new_table 3 heads of 20 chunks, stored_table 3 heads of 2 chunks
   make ring-load-smoke    # both kinds with heads of 2 chunks
   make ring-load-extra    # baselines and other head lengths
   make ring-load RING_LOAD_PLUSARGS=+bound=3000

``tests/ring_load/run_ring_load.sh`` builds the bench with Verilator into ``build/ring_load/obj``
when a source is newer than the binary, and takes runs as ``kind:heads:pairs[:plusargs]``, for
example ``new_table:3:23`` or ``stored_table:3:1:+no_others``, with plusargs for every run after
``--``. Logs are written to ``build/ring_load/<run>.log``. The runner exits with status 1 unless
every run prints ``BENCH PASS`` and exits with status 0.

Results
~~~~~~~

Measured with Verilator 5.046 at ``+period_ns=0.8928`` and seed 1. With seeds 2 and 3 the runs of
``ring-load`` and stored_table 3 x 8 give the same figures, and overlap times within 1 cycle.
Every run passed every check of the list above, and the runs that fail, fail on the figure alone.
Each run takes under 10 s. The failure path was tried on stored_table 3 x 8: with
``+bound=3400`` it fails on its figure of 3,403 with exit status 1, and with one bit of east beat
30,000 changed in a copy of the case it fails at that beat.

=================== =========== ======= ======== ======= ======== =====================================
case                heads x     others  figure   DUT's   heads 1  overlap of heads 1 and 2
                    chunks                       own     on       (start before the last west beat)
=================== =========== ======= ======== ======= ======== =====================================
new_table           3 x 2       31      31,171   28,970  30,000   missed by 54,743 cycles each
new_table           3 x 18      31      4,395    4,151   3,334    missed by 4,447 cycles each
new_table           3 x 20      31      4,156    3,936   3,144    held, 1,840 and 3,724 cycles
new_table           3 x 20      none    3,278    3,278   3,144    held
new_table           3 x 44      31      3,604    3,504   3,144    held
new_table           3 x 46      31      3,584    3,488   3,144    held
new_table           3 x 48      31      3,566    3,474   3,144    held
new_table           3 x 64      31      3,460    3,392   3,144    held
stored_table        3 x 2       31      4,178    3,599   3,144    missed by 214, held by 603 cycles
stored_table        3 x 2       none    3,599    3,599   3,144    held
stored_table        3 x 4       31      3,661    3,371   3,144    held, 6,073 and 7,257 cycles
stored_table        3 x 8       31      3,403    3,258   3,144    held
=================== =========== ======= ======== ======= ======== =====================================

A round of new tables takes 2,592 ring cycles and a round of starts 160, as derived in the
specification. With new tables, heads of 20 chunks are long enough for the writes to overlap
them, and heads of 18 chunks are not, which agrees with the specification's bound. The figure
over three heads still misses the target up to heads of 44 chunks, because the first round
(58,000 ``clk`` cycles) cannot overlap any head, and it meets the target from heads of 46 chunks.

With the stored table the first start round delays the DUT, which is served last, by 155 ring
cycles (3,500 ``clk`` cycles), which heads of 2 and 4 chunks do not recover within three heads.
The start of the second head also reaches the DUT 214 cycles late in heads of 2 chunks. The
pending set is free only once the DUT has taken the queued start, which it does when it has staged
the head before, so the next start has one head's staging time (5,262 cycles in the first head,
about 6,100 later) to go round the ring. The poll for the taken start (about 67 ring cycles) and
the way to position 16 come on top of the 3,584 cycles of the round.

Running locally
---------------

Build once from the project root.

.. code-block:: sh

   verilator --binary --timing -j 3 --top-module akepa_tb -Mdir build/bench/obj -o akepa_tb \
       tb/akepa_tb.sv tb/fakeram7_256x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/*.sv

Run each entry from the project root with the clock period last.

.. code-block:: sh

   build/bench/obj/akepa_tb +test=core_reset +seed=3 +period_ns=0.8928

The bench prints ``BENCH PASS`` as its last line, before the simulator's own closing report. A
failure prints ``BENCH FAIL`` and the reason. ``+case=<name>`` runs a test on another case and
``+case_dir=<folder>`` reads the cases from another folder. ``+verbose`` prints every ring word
and every repetition of the reset sweep.
