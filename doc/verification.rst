Verification
============

We verify ``cpe_top`` at its ports, with the four ``cpe_chain`` partitions in
place, against a reference model written from the Interface document and not
from the RTL. A Python model computes every combined tone, every readback
beat and every register read of a run from the run's stimulus. The testbench
``cpe_top_tb`` plays that stimulus cycle by cycle and compares. The partition
is tested where it stands, in all four placements, and one small bench of
its own (``make chain-release``) checks at its pins that dropped symbols
before and after a kept one neither delay nor cut it.

Reference model
---------------

The arithmetic lives in ``model/cpe_arith.py``. It follows the equations of
the Interface document to the bit: the 37-bit correlation accumulators, the
two CORDICs with their 27-bit and 18-bit datapaths, the coupled loop with
ACQ and REACQ, derotation, the weight partials and the covariance update. It
has no notion of time.

``model/cpe_model.py`` adds time at the level of transactions. It takes a
run's stimulus, in which every host action (a register write, a load, a
readback request) is known only as a window of ``clk`` cycles, and works out
what the ports must show:

* the framing of each chain after each enable and reset, and the P and PRB
  map that each symbol takes at its tone 0;
* the landing of each configuration copy, the adoption of the pending set at
  ``ph_valid`` or at once while every chain is disabled, and ACQ, also the
  first copy after ``hresetn``, which carries the writes made before it
  starts;
* the correlation window of each symbol, late and stopped chains, drops, a
  symbol that its chain forgets at its next tone 0 because no window released
  it, and a chain disabled in the data tones of a symbol;
* the loop, the combined outputs in order, and the covariance passes with the
  PRB map;
* which channel words and commits a symbol sees, which weight load a pair
  reads, which passes a readback returns and which requests a reset cuts;
* loads and requests offered in the first 4 cycles after ``rst_n`` falls,
  which the port may take before its ready output falls (and lose) or after
  the reset;
* the cycles in which a channel word surely waits in the port register for a
  full queue, so that ``wl_ready`` must be low;
* STATUS, the counters and CFGSTAT at the time of each read, with write one to
  clear and the event winning over a clear.

The Interface document bounds many of these times without fixing them (the
release is at most 48 cycles after the last PT-RS tone, a copy lands within
40 ``hclk`` cycles). Where an outcome would depend on where in such a window
an event falls, the model raises ``Ambiguous`` rather than guess, and the
generator must move the scenario. A register bit or counter that is
legitimately uncertain at a read (an event racing a read or a clear) is
masked or given a range instead. The margins that the model adds on top of
the document's bounds are these:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - margin
     - cycles
     - use
   * - skew taken as late
     - 12 to 1,570 - P
     - Late correlations are discarded for 1,568 - P cycles after the
       8-cycle window (``discard_span`` in the model, taken with P of the
       window's symbol). Skews of 9 to 11 and within 6 cycles of the end of
       the discard are refused. Back-to-back symbols of equal P are
       P + 8 cycles past it.
   * - late chain at the release
     - 50
     - a late chain whose tone 0 comes 50 or more cycles after the first
       chain's last PT-RS tone holds no PT-RS tone at the release and is not
       released. Its symbol is forgotten at its next tone 0, which must come
       before the next window, and sets DROP there.
   * - port to chain registers
     - 5
     - a late chain must hold a PT-RS tone at the release, and its first data
       tone must clearly be in or out of its FIFO
   * - weight read after its pair's first tone
     - 150
     - a weight load is seen if accepted 24 cycles before the pair's first
       tone, unseen if accepted 150 cycles after, and refused in between
   * - request transit and response
     - 40 and 30
     - a request is served before a release only if accepted 40 cycles
       before the earliest release, and after it if accepted after the
       latest
   * - pass end
     - 4P + 60 after the latest release
     - the busy period in which channel words wait, and the end of a pass that
       a request waits for
   * - load written
     - 60, then one each 4 cycles
     - a channel word must land wholly before a tone 0 or after the pass
   * - events settle in ``hclk``
     - 60 + 60
     - events of a symbol happen within 108 cycles of its last PT-RS tone and
       are readable 60 cycles later
   * - copy after ``rst_n``
     - 24 + 40 ``hclk``
     - the post-reset copy lands within this time of the release
   * - reset clear of a symbol
     - 100
     - no reset within 100 cycles of a symbol's last PT-RS tone at its first
       chain, so its window, loop and events are complete
   * - disable
     - 150
     - a chain is idle this long before its enable falls, unless it is
       disabled in a symbol's data tones
   * - disable in a symbol
     - 70 before, 10 after
     - the chain's tones from 70 cycles before the disable can land to 10
       cycles after it has surely landed are zero, and the symbol's pass has
       ended, so the tones that the chain still holds add 0 either way
   * - first copy after ``hresetn``
     - 13 and 19 ``hclk``
     - a write that ends its data phase 13 ``hclk`` cycles or less after
       ``hresetn`` rises is part of the first copy, one of 19 or more is not,
       and 14 to 18 are refused
   * - request cut by ``rst_n``
     - 4
     - a request waiting for a pass counts as cut only if the pass cannot end
       before the ready and valid outputs have surely fallen

A load or request offered in the cycle ``rst_n`` falls or in the 3 cycles
after it may be taken and lost, or taken after the reset. The model lets the
generator use both outcomes only where they give the same result. A weight
or channel word offered there is unknown until a later load rewrites it, and
a symbol that reads it first is refused (a commit there is refused outright).
A request offered there must read a row that is zero either way, because
the sweep clears it. The bench tells at run time whether the port took the
request, and then expects no response.

Vectors
-------

``tests/cases/generate.py`` builds every run, with ``tests/cases/runlib.py``
for the stimulus, host-bus scheduling and file writing. Each run has a fixed
seed, and the noise of each symbol is seeded by its place, so a run comes out
the same whenever it is rebuilt. ``python3 tests/cases/generate.py`` rewrites
all files, and ``python3 tests/cases/generate.py chains`` one run. A run is
built in two passes. The first places the symbols, resets and configuration
writes and runs the model to learn each symbol's window. The second places
loads, readback requests and register reads clear of those windows and runs
the model again for the expected results.

Every file is plain hexadecimal text, one record a line, read with
``$fscanf``. The first line of each says that it is generated and by what.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - file
     - record
   * - ``NAME.clk``
     - header: ``hclk`` period and offset in thousandths of a ``clk`` period,
       number of cycles, throughput figure flag; then repeat count,
       {``rst_n``, ``rx3_valid`` .. ``rx0_valid``}, ``rx0_data`` ..
       ``rx3_data`` for each run of equal cycles
   * - ``NAME.load``
     - offer cycle, latest acceptance cycle, chain, address, data
   * - ``NAME.req``
     - offer cycle, latest acceptance cycle, chain, row, cut by reset, low
       beat and mask, high beat and mask
   * - ``NAME.cmb``
     - reset segment, must appear before the next reset, latest cycle (first
       tone of a symbol only, else 0), {l0 re, l0 im, l1 re, l1 im}
   * - ``NAME.ahb``
     - opcode and four fields: write, read with mask, counter read with byte
       ranges, idle, wait for a ``clk`` cycle, ``hresetn`` pulse, poll, wait
       from the poll mark, write train, read counting hits, hit check, and
       transfers that the slave must ignore
   * - ``NAME.rdy``
     - first and last cycle of a window in which ``wl_ready`` must be low

The seven runs hold 17.1 MB together.

Testbench
---------

``tb/cpe_top_tb.sv`` drives ``clk`` from ``+period_ns`` and ``hclk`` at the
run's ratio (2.0, or 1.987 to 2.013 to slide the two clocks) with a
non-integer offset. Both clocks are computed from absolute time, so an uneven
ratio does not drift. Inputs change on the falling edge and outputs are
sampled a quarter period before the rising edge, so a cycle number is the
rising edge at which the port samples it. Both resets are low from time 0.
Uninitialised bench state is never read before it is set.

In every ``clk`` cycle the bench checks:

* ``wl_ready``, ``cr_req_ready``, ``cr_rsp_valid`` and ``cmb_valid`` low from
  the 4th cycle after ``rst_n`` falls until 3 cycles after it rises (see
  below);
* ``wl_ready`` high at least once within 8 cycles of ``rst_n`` rising, and
  ``cr_req_ready`` low for the 256 cycles of the sweep;
* each combined tone against the next expected one, all 80 bits, and the first
  tone of each symbol within 64 cycles of its last PT-RS tone at the first
  chain (also failing when the tone has not come by then);
* each load and request accepted no later than the generator assumed, since
  the expected results rest on that;
* ``wl_ready`` low in every cycle of each window of the ``rdy`` file, while
  the ninth of a row of channel words waits for a queue that cannot drain;
* the two readback beats on consecutive cycles, ``cr_rsp_last`` only on the
  second, the data under its mask, ``cr_req_ready`` low while a request is
  outstanding and high in the cycle after its last beat, and no beat without
  a request.

In every ``hclk`` cycle from the first it checks ``ahb_hreadyout`` high and
``ahb_hresp`` low, and ``ahb_hrdata`` in the data phase of every read.

The bench holds a payload only while its valid is high. In every other cycle
``wl_chain``, ``wl_addr``, ``wl_data``, ``cr_req_chain`` and ``cr_req_prb``
carry random values, as a real master may drive them. Idle bus cycles carry a
random address, ``hsel``, ``hwrite``, ``hsize``, ``hburst`` and ``hprot``, and
with ``hsel`` low also a random ``htrans``, which stands for a transfer to
another slave. ``hwdata`` is random outside the data phase of our writes.

The ready and valid outputs follow the synchronised reset, so they may still
be high in the cycle ``rst_n`` falls and in the 3 cycles after it. We call
these 4 cycles the reset window (``READY_FALL_MAX`` = 4 in the bench). From
then on all four outputs must be low while ``rst_n`` is low, and also in the
first 3 cycles after it rises, while the three-stage synchroniser still holds
the spine in reset (``RESET_SYNC_STAGES``). The checks after the rise take
over from there. The power-up reset has no window, because the synchroniser
starts in an unknown state, so the outputs are first checked in its 4th
cycle.

When ``rst_n`` falls, every tone of a symbol that finished well before the
reset must already have appeared. The bench reads ahead in the ``cmb`` file
to find them and seeks back, because the tones of the cut symbols stay in
the stream. In the window, each combined tone must match the next expected
tone of the cut symbols, in order, and there must be one left. A load taken
in the window may be written or lost (Interface, Ready and valid outputs in
reset). The stimulus makes both outcomes alike: each such word is written
again in the first cycles after the reset, or carries the value that its
word already holds, so the bench moves on to the next load. A request taken
in the window is lost: the bench expects no response to it, and any
response beat in the window fails. After the window the rest of the cut symbols is dropped,
and every tone after the reset must match the model's post-reset stream. A
request outstanding at the fall must be one that the model expects the reset
to cut.

A run passes when its stimulus, bus script, loads, requests and expected
tones are all used up without a mismatch. It then prints ``FIGURE cycles``,
the throughput figure in the workload run, the number of loads, requests and
combined tones seen in reset windows (``FIGURE window_loads``,
``window_requests`` and ``window_tones``) where there are any, and
``BENCH PASS`` last. Any
mismatch prints ``BENCH FAIL`` with the run, cycle and values, and a watchdog
ends a run that hangs.

``tb/run.sh`` generates the vectors, builds the bench with
``verilator --binary --timing -j 2`` on the RTL, the RAM models in ``sim/``
and the bench, and runs every run (or those named). With ``RANDOM_START=1`` it
builds with ``--x-assign unique --x-initial unique`` and runs with
``+verilator+rand+reset+2``.

Test plan
---------

The ids in the third column are the findings of the Design review document.

.. list-table::
   :header-rows: 1
   :widths: 10 44 16 30

   * - run
     - what it does
     - covers
     - checks
   * - ``workload``
     - Loads the channel and every weight word, enables all chains and sends
       22 back-to-back symbols (P = 32) with panel A drifting +3 and panel B
       -2 degrees a symbol, noise and a phase offset per chain. Between
       symbols it reads covariance rows and reloads some weights, and one
       request a symbol lands in the covariance pass at a new offset.
     - throughput, latency, loop, R1
     - every tone, readback and register; ``FIGURE tones_per_cycle``
   * - ``loads``
     - P = 16 with every PT-RS tone in row 100. One request a symbol is
       accepted 49 to 104 cycles after the last PT-RS tone, and others in the
       idle windows. A channel update for panel A, turned by the panel's
       phase, lands in a drain window with its commits; one for panel B is
       offered in the PT-RS tones of a symbol and blocks the port, with weight
       loads waiting behind it. Eight channel words fill chain 1's queue and a
       weight load behind them must still be read 24 cycles later; three
       loads arrive 24 to 26 cycles before their pair. The PRB map moves to
       rows 250 to 9 and P to 64, then ``rst_n`` falls in a pass with a
       request waiting and channel words queued. A weight load and a request
       are offered in the first cycle after the reset. In the cycle that
       ``rst_n`` falls, a weight load is taken before ``wl_ready`` falls and
       lost, while a request offered with it waits behind the cut one until
       after the sweep.
     - R1, R2, R4, R12, DMRS re-acquisition, queue bypass
     - re-acquisition and kept w_c, w_d through the outputs; the symbol that
       first sees each load; rows after the sweep read zero; the cut request;
       combined tones in the reset window
   * - ``config``
     - P goes 32, 64, 1, 128, 17 and 65 while symbols stream, with PRB maps
       including two tones per PRB and a wrap past row 255, and LOOP and
       THRESH change. P is written as 0x20 and 0x40 two ``hclk`` cycles
       apart. Between bursts the chains are disabled, P and the map changed
       and the chains enabled again, with the new P carried by the very copy
       that enables them. Last come three symbols with P = 128 and every
       PT-RS tone in row 77. Six words of a new channel for chain 0 are
       loaded while the chains are disabled, which leaves its queue write
       pointer on entry 6. In the second of these symbols nine more words
       fill its queue and the port register, the load port stays idle for
       250 cycles, and then weight loads for chain 1 and the rest of the
       update with its commit wait behind the blocked word.
     - R10, R3, load port
     - each symbol's P tone by tone; rows of each symbol's map, and a map of
       one row on all four chains, which covers every PT-RS tone place;
       register read-back and CFGSTAT right after a write; ``wl_ready`` low
       while the ninth word waits; the channel that the next symbol sees
   * - ``status``
     - Only panel B runs, so panel A coasts in every symbol. A clear falls
       between two events. Then a train of six clears ends one ``hclk``
       cycle later in each of seven symbols, around the cycle in which the
       event was seen to arrive, and exactly one read after a train must
       still find the bit. The register interface is then exercised: ID,
       unmapped and aliased addresses, writes to read-only registers, byte and
       half-word writes, low address bits, reserved bits, idle, busy and
       unselected transfers, and transfers held by another slave's wait
       states.
     - R11, register map
     - every read; the event-wins check by hit count
   * - ``resets``
     - Panel B coasts and chain 3 is late before a 200-cycle ``rst_n`` in a
       pass (request cut, weight load in flight, CFGSTAT read during the
       reset). ``hresetn`` alone for 1 cycle while loads and requests go on,
       with a transfer in the first cycle after it. Both resets together at 4
       and 1 cycles in a symbol's data tones. Events, a STATUS clear and a
       south channel load before ``rst_n`` alone at 4 cycles, then a full
       channel update into a busy queue. In the cycle that this ``rst_n``
       falls, a channel word, a weight word and a request are offered, and
       the words are written again after the reset. Then 14 sub-runs with
       ``rst_n`` 0 to 26 ``clk`` cycles after a write of P, each with a load
       and a request offered 0 to 3 cycles after the fall, and 8 with
       ``hresetn`` 0 to 7 ``hclk`` cycles after one, each followed by a
       symbol. Then
       ``hresetn`` alone while the chains stay enabled, and software writes
       the whole set again (P from 61 to 48) before the first copy starts,
       CTRL last and taken 12 ``hclk`` cycles after the rise. Last come the
       copy cases ``rst-copies-odd``, ``rst-copies-even``,
       ``rst-ctrl-cleared`` and ``hreset-copies-odd`` (see Late chains and
       copies across resets), and then ``rst-coast-first``: two symbols at
       120 and -100 degrees, ``rst_n`` alone for 4 cycles, and a symbol
       whose panel A PT-RS tones are blank, so that panel A coasts in the
       acquiring symbol.
     - R3, R4, R12, R1
     - outputs cut and resumed by segment; transfers taken in the reset
       window and lost; chain 3's queue credits after the reset; accesses
       after each reset; STATUS
       and counters unchanged by ``rst_n`` and cleared by ``hresetn``; P of
       the symbol after each copy sweep step; ACQ from ``hresetn`` alone and
       the old P in the next symbol; the predictions cleared by ``rst_n``,
       from panel A's data tones derotated by phase 0 while it coasts
   * - ``chains``
     - P = 64 with skews of 0, 3, 5 and 8 cycles. Chain 3 runs 56 cycles
       late for four symbols, so it drops one in each of its four symbol
       tags; chain 1 stops for two symbols; chains 2 and 3 stop for one, and
       then only chain 0 sends a symbol. Panel errors are put at +178 and
       -174 degrees, then at -174 and +178. Chain 0 stops, is disabled, and
       is enabled again. Then 36 short ``rst_n`` pulses each follow the
       PT-RS tones of a symbol on chain 1 alone. Last come the late-chain
       cases ``missed-release``, ``late-beyond-discard``, ``rejoin-p1`` and
       ``rejoin-p7`` (see Late chains and copies across resets).
     - R5, R6
     - no loss at 8 cycles, LATE and DROP with their counters, coasting, the
       disabled chain adding 0, e_d continuous across the half turn, LATE
       counters of 37 to 42; the combined tones in each reset window
   * - ``framing``
     - Tones stream before the enable lands, so chains 0 and 1 ignore them
       until the first low cycle. Chains 2 and 3 are enabled in mid-stream
       and frame after their own low cycle, one cycle behind. A 5-cycle gap
       falls inside one symbol's data tones on all chains. The chains are
       disabled, P changed and enabled again. In that burst chain 0 is
       disabled in a symbol's data tones, which are zero around the disable,
       is enabled in the next symbol, and frames after a 2-cycle gap. Later
       all chains are disabled and enabled with no other write between.
     - framing, S2, S3
     - every tone; LATE while a chain waits for its low cycle; ACQ after
       each enable from all disabled; the tones held at a disable give no
       output

Results
-------

Every run passes on commit b8c160e, and so does ``make chain-release``. The
figures below are from one ``tb/run.sh`` of all seven runs at that commit,
which took 30.3 s together while a partition flow ran beside it:

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - wall time
     - figure
   * - ``workload``
     - 39,955
     - 3.6 s
     - tones_per_cycle 0.9987
   * - ``loads``
     - 33,780
     - 3.3 s
     - window_loads 1, window_requests 0, window_tones 4
   * - ``config``
     - 37,080
     - 3.3 s
     -
   * - ``status``
     - 25,696
     - 3.0 s
     -
   * - ``resets``
     - 114,792
     - 8.9 s
     - window_loads 16, window_requests 15, window_tones 12
   * - ``chains``
     - 84,784
     - 6.4 s
     - window_loads 0, window_requests 0, window_tones 144
   * - ``framing``
     - 24,398
     - 1.8 s
     -

``make chain-release`` at the same commit prints "symbol 1 released at 1174,
symbol 2 at 2690, its first partial at 2696, symbol 3 at 4264" and PASS.

The RTL takes every load and request offered 0 to 3 cycles after ``rst_n``
falls while its port is free, and its outputs fall in the 4th cycle, which is
the latest that the Interface allows.

Mutants
-------

The sign-off function checks (``signoff run`` with ``--only
lock,design,bench,coverage,mutants``) were run on both levels at commit
f461431, again after symbol 3 was added to chain-release, and at commit
b8c160e, with every step passing and the same figures each time. The mutant check draws 30
mutants over all modules and 20 in control logic, and runs them against the
top bench only. At the ``cpe_chain`` level the mutant sits in all four
partitions of the top bench. One ``cpe_chain`` mutant of the first draw (13,
an address bit of the channel RAM inverted at the macro pin) was set aside by
the tool's own rule and redrawn.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - needed
   * - ``cpe_top``
     - all
     - 30 of 30
     - 26
   * - ``cpe_top``
     - control
     - 18 of 20
     - 14
   * - ``cpe_chain``
     - all
     - 28 of 30
     - 26
   * - ``cpe_chain``
     - control
     - 19 of 20
     - 14

Each test added for a survivor was first seen to fail on a copy of the RTL in
the build folder with the survivor's change made by hand. The former
survivors are caught as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - mutant
     - run
     - how
   * - load router ``next_target`` takes ``wl_addr`` without an accept
     - ``config``
     - ``wl_ready`` rises on the payload noise while the ninth word waits
   * - chain 0 FIFO not flushed by a disable
     - ``framing``
     - the held tones come out in the next symbol
   * - bit 5 of a LATE counter stuck at 0
     - ``chains``
     - LATECNT after 37 to 42 events
   * - first copy after ``hresetn`` not marked fresh
     - ``resets``
     - no ACQ in the symbol after ``hresetn`` alone
   * - ``hresetn`` hold-off 4 cycles short
     - ``resets``
     - the reset CTRL lands, so the new P comes one symbol early
   * - channel queue entry 6 reloads while the queue is full
     - ``config``
     - chain 0 loses word 6 of its channel update
   * - PT-RS buffer rows 55 and 98
     - ``config``
     - row 77 after a symbol with P = 128
   * - drop flag of tag entry 0 never set
     - ``chains``
     - chain 3 keeps a symbol that it must drop
   * - ``cpe_chain`` control 92: release match of tag entry 1 stuck at 1
     - ``make chain-release``
     - "FAIL 1574 partials of symbol 2, expected 1583", because the drop of
       symbol 3 cuts the last 9 partials of symbol 2

One fault outside the sign-off draw needs ``rst-coast-first``: the prediction
register of ``cpe_loop_update`` written in every cycle except the prediction
slot (``if (take_prediction)`` made ``if (!(take_prediction))``). From two
cycles after each phase step it holds the same predictions as the RTL, long
before the next symbol's angles are taken, since the spine spaces its
releases by 1,584 - P cycles. It differs only after ``rst_n``: the phase
registers have no reset, so the prediction takes the phase from before the
reset instead of 0, and only a panel that coasts in the acquiring symbol
uses its prediction. At power-up the bench's registers start at 0, so
``status``, in which panel A coasts from the first symbol, does not show it.
On a copy of the RTL in the build folder with the change made by hand,
``resets`` fails with ``BENCH FAIL resets: cycle 110723: output 72017 got l0
ffa53 0069d l1 ff0c8 fef5a, expected l0 ff001 007ac l1 00913 fec5b`` (the
first combined tone of the coasting symbol). With the case left out
(``generate.py --leave-out rst-coast-first``) the same copy passes
``resets``.

The checks of the reset window were seen to fail in the same way, on hand
changes to the spine's reset and on damaged vector files:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - change
     - result
   * - output registers of the three port blocks on the spine's own reset,
       one cycle after the synchronised one
     - fails in ``resets`` and ``loads``: ``wl_ready`` and ``cmb_valid``
       high 4 cycles after ``rst_n`` fell
   * - the same registers on ``rst_n`` through six flops
     - fails the same way
   * - synchroniser with 4 stages
     - fails the same way
   * - synchroniser with 2 stages
     - passes, because the outputs still fall within 4 cycles
   * - the same registers on the raw ``rst_n``
     - fails in ``resets`` and ``chains``: ``wl_ready`` and
       ``cr_req_ready`` high 1 cycle after ``rst_n`` rose
   * - ``loads.cmb``: one bit of the second tone in the window flipped
     - fails on that tone
   * - ``loads.cmb``: a later tone of the cut symbol marked as one that must
       appear
     - fails as ``rst_n`` falls
   * - ``loads.cmb``: the rest of the cut symbol removed
     - fails on the first tone in the window
   * - ``resets.req``: a request that the reset must cut, accepted 6 to 10
       cycles before the fall
     - fails on its response beat in the window

The former ``cpe_top`` survivor 91 (chain 3's derotator spends a slot with an
empty FIFO) is no longer drawn, because the derotator was rewritten for the
late-chain rules.

Control mutant 92 of ``cpe_chain`` only shows where a chain releases a symbol
while an older kept symbol, held in tag entry 1, still has output slots. At
the top this never happens. A kept symbol's first data tone is in the FIFO at
its release and its tones arrive one a cycle, so its 1,584 - P slots run
without a stall and end in the cycle of the next release at the latest,
because the spine spaces its releases by 1,584 - P cycles. In that cycle the
old symbol's last slot and the flag update take the same edge, so the last
partial still leaves. The ``chains`` run has six such releases (the
``rejoin-p1`` and ``rejoin-p7`` symbols), and a probe on a copy of the RTL
found no release in any of the seven runs after which an older symbol was
still streaming. At the partition standing alone the spine's spacing does not
hold, and the Interface lets a release come while the previous kept symbol
streams, so ``make chain-release`` now catches it (table above). The sign-off
draw counts only the top bench, so 92 still stands as a survivor in its
figures.

These survive the top bench, and we found no test within the Interface that
catches them there:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - reason
   * - ``cpe_top`` control 106: combiner ``pair_valid`` without reset
     - ``part_valid`` is cleared in the first cycle of the spine's reset and
       ``pair_valid`` follows in the next, while ``cmb_valid``, whose
       register takes the synchronised reset one cycle earlier, is held low
       until 3 cycles after ``rst_n`` rises. It would show only with
       ``rst_n`` shorter than 3 cycles, and the minimum is 4.
   * - ``cpe_top`` control 109: chain 3's derotator reads its weight word on
       every data tone instead of once a pair
     - Both reads of a pair address the same word, so the second read
       returns a different value only when a load of that word lands between
       them. Such a load is accepted less than 24 cycles before the pair's
       first tone, where the Interface lets the pair see the load or not, so
       the model refuses it and no exact expected tone exists. The extra
       reads also take one more cycle of each 8 from the bank, but every
       load is still written within the 24 cycles that the Interface gives,
       so ``wl_ready`` stays within what the Interface allows. Catching it
       would need a check that both tones of a pair use the same word, old or
       new, which the expected-tone file cannot express.
   * - ``cpe_chain`` 0: commit flag of channel entry 4 with address bit 10
       stuck at 1
     - Only targets 0 and 5 enter the queue, and for both the flag comes out
       the same. Equivalent.
   * - ``cpe_chain`` 14: weight bank 0 enabled while idle
     - The capture register takes the RAM output only in the cycle after a
       real read. Equivalent at the ports.
   * - ``cpe_chain`` control 92 (``cpe_symbol_tags``): the release match of
       tag entry 1 stuck at 1, so that its ``drop_q`` follows every release
     - At the top no release comes while an older symbol still has slots
       (see above). Caught by ``make chain-release``, which the sign-off draw
       does not run.

Readings of the interface
-------------------------

Where the Interface document leaves a choice, the model takes this reading:

* Channel words may be written after a reset or an enable before the first
  tone 0, as the accumulator is idle then.
* Reserved register bits read 0 unless written with ones, after which they
  are not checked.
* CFGSTAT reads BUSY = 1 and LANDED = 0 in the transfer after a configuration
  write or ``hresetn``, and while ``rst_n`` is low; it reads LANDED = 1 and
  BUSY = 0 once a copy has surely landed, and is not checked in between.
* A chain disabled in the data tones of a released symbol adds its partials
  for the tones it passed on before the disable reached it, and 0 for the
  rest of the symbol. The generator makes the tones around the disable zero,
  so the cycle at which the chain stops does not matter.
* No channel word leaves its queue between tone 0 and the earliest end of
  the covariance pass, 2P cycles after the earliest release. The ``wl_ready``
  windows rest on this.
* A forgotten symbol's DROP comes within 60 cycles of its chain's next tone
  0, and its chain counts as busy for channel words until it is forgotten.

Late chains and copies across resets
------------------------------------

These cases check the rules for late and stopped chains, for releases of
back-to-back symbols with small P, and for configuration copies across
``rst_n`` and ``hresetn``. They come last in ``chains`` and ``resets``, and
``make chain-release`` checks the partition at its own pins. The combined
tones are checked by order and value, with the first tone of each symbol
within 64 cycles of its last PT-RS tone at the first chain.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - case
     - run
     - stimulus and expected result
   * - ``missed-release``
     - ``chains``
     - P = 32, 10 idle cycles before each symbol. Chain 1 starts symbol 2
       92 cycles after the others and symbol 8 150 cycles after. Chain 1
       loses only those two symbols: LATE in their windows, one DROP at its
       next tone 0 each, and all four chains in symbols 3 to 7, 9 and 10.
   * - ``late-beyond-discard``
     - ``chains``
     - P = 32. Chain 2 starts a symbol 300 cycles after chains 0, 1 and 3,
       and the next symbol in step after a gap. That symbol has 1,552
       combined tones from chains 0, 1 and 3, and chain 2 sets LATE, then
       DROP at its next tone 0.
   * - ``rejoin-p1``, ``rejoin-p7``
     - ``chains``
     - Three back-to-back symbols at P = 1 and at P = 7, chain 3 idle for the
       second. Every combined tone sums one data tone, and chain 3 adds 0 to
       symbol 2. The third symbol is released in the cycle of the second's
       last output slot.
   * - ``rst-copies-odd``
     - ``resets``
     - Both resets, then PTRS = 31 and CTRL = 15 as copies of their own
       (three since ``hresetn``). ``rst_n`` is low for 60 cycles while PTRS
       is written with 63, CFGSTAT reads LANDED, and the one symbol after
       must use P = 64.
   * - ``rst-copies-even``
     - ``resets``
     - The same with a LOOP write as a fourth copy and ``rst_n`` low for
       100 cycles.
   * - ``rst-ctrl-cleared``
     - ``resets``
     - Three copies (P = 1 in the last), then ``rst_n`` low for 40 cycles
       with CTRL cleared. Zero tones with a low cycle between each pair for
       200 cycles after the rise must frame on no chain, so there is no
       combined tone and no status bit. Then P = 64 and CTRL = 15, and one
       symbol.
   * - ``hreset-copies-odd``
     - ``resets``
     - Three copies, symbols at P = 40, then ``hresetn`` alone with the
       whole set (P = 56, CTRL = 15) written again before the first copy.
       ENABLE never falls, ACQ is set, and the first symbol after uses
       P = 40, the second P = 56.
   * - chain-release
     - ``make chain-release``
     - ``cpe_chain`` alone with unit weights and zero phase. Symbol 1 (P = 1)
       is released with 90 data tones in and dropped for overflow. Symbol 2
       follows after 10 idle cycles and is released 13 cycles after its
       PT-RS tone. Its first partial must come within 30 cycles of that
       release and its 1,583 partials must match its tones, with no partial
       before. Symbol 3 (P = 16) follows back to back and is released 3
       cycles after its tone 0, before its first data tone, so it is dropped
       while symbol 2 still streams. ``st_drop`` pulses once for symbol 1
       and once for symbol 3.

The cases were written before the RTL met these rules, and on the release
1.0 RTL (commit d1a0706) they failed as listed below. ``chains`` and
``resets`` stop at their first failure, so each case was also run on its own
by leaving out the cases before it (``generate.py --leave-out NAME``) into a
scratch folder. ``rst-copies-even`` and ``hreset-copies-odd`` passed there,
as expected, because that RTL lands no stale holding register in them.
Symbol 3 of chain-release was added after that record and was not run on
that RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - case
     - first failing line on the release 1.0 RTL
   * - ``missed-release``
     - ``BENCH FAIL chains: cycle 52989: output 83664 got l0 ffe43 ff7ec l1
       00372 ffa77, expected l0 0078d ff42e l1 000ea ffc89`` (data tone 0 of
       symbol 3)
   * - ``late-beyond-discard``
     - ``BENCH FAIL chains: cycle 52101: output 82412 got l0 feaf9 ffa23 l1
       005d4 00739, expected l0 fed00 fff84 l1 0041c 00f49`` (data tone 300)
   * - ``rejoin-p1``
     - ``cycle 52846: output 83719 got l0 fe932 00137 l1 0007f 0057b,
       expected l0 fe2ac fff4f l1 ffb6a 005d6`` (data tone 1,576 of
       symbol 2)
   * - ``rejoin-p7``
     - ``cycle 52852: output 83713`` (data tone 1,576 of symbol 2)
   * - ``rst-copies-odd``
     - ``BENCH FAIL resets: cycle 90083: output 59785 got l0 ff16d 0136c l1
       00727 ff9f7, expected l0 feb43 ffc24 l1 010e3 ffa8c`` (data tone 0)
   * - ``rst-copies-even``
     - passed
   * - ``rst-ctrl-cleared``
     - ``BENCH FAIL resets: cycle 89652: output 59785 got l0 00000 00000 l1
       00000 00000`` (a combined tone of the zero tones)
   * - ``hreset-copies-odd``
     - passed
   * - chain-release
     - ``FAIL no partial of symbol 2`` and ``FAIL 1 st_drop pulses from
       symbol 2 on``, with ``st_drop`` at cycles 1175 and 2743 and symbol 2
       released at 2690

Not covered
-----------

* Requests accepted in the first 48 cycles after a symbol's last PT-RS tone,
  because the release time is only bounded there. Offsets 49 to 104 (P = 16)
  and 49 to 138 (P = 32) are covered.
* A disable in a symbol's PT-RS tones or covariance pass, and a disable while
  the chain holds non-zero tones: the one disable inside a symbol (``framing``)
  falls after the pass and on zero tones. ``hresetn`` alone is placed in
  ingress gaps.
* The lower end of the first copy after ``hresetn``: the last write that
  must join it is taken 12 ``hclk`` cycles after the rise, three before the
  earliest start.
* A late chain that keeps its symbol (skew of about 12 to 50 cycles), since
  whether its FIFO holds the first data tone at the release depends on the
  release time. Skews of 8 (included), 56 (dropped at the release), and 92,
  150 and 300 (forgotten) are run.
* A drop with the FIFO full, which the ingress protocol cannot provoke;
  counters wrapping at 256, which no run reaches;
  ``COV_MACS`` = 2, which needs a parameter that the bench may not override.
* A covariance pass during the sweep after ``rst_n``: the first symbol after a
  reset is always released after the sweep.
* The 24-cycle weight rule is checked with acceptance 24 to 26 cycles before
  the pair, not at exactly 24.
* The event-wins check in ``status`` relies on the event arriving in the same
  ``hclk`` cycle of every symbol, which holds with ``hclk`` at exactly two
  ``clk`` periods.
* Whether a word taken in the reset window reaches its RAM, because the
  Interface lets a transfer in flight land or not. The runs check only that
  a later load of the same word wins and that chain 3's queue credits come
  through. A commit in the window is not run.
* A response whose beats straddle the fall of the ready and valid outputs,
  which the model refuses. A probe with a request accepted 6 cycles before
  ``rst_n`` falls showed its first beat alone in the window, with the second
  cut. The Interface neither allows nor forbids this.

The bench also rests on a few assumptions about how fast the port serves
loads and requests (a load a cycle during the preload, a request served
within 40 cycles when idle). A design that is slower, though within the
specification, fails with an explicit "accepted after its latest cycle"
message, and the generator must then be relaxed.
