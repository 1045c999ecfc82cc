Specification
=============

Almaty-CPE removes the common phase of each antenna panel from every OFDM
symbol of the FR2 handset modem and combines the four receive chains into two
layers for the demapper. The handset's two panels run on independent local
oscillators. Each panel therefore has a common phase of its own in each symbol,
and the two drift apart. We measure both phases on the PT-RS tones, track them
with one coupled second-order loop, derotate the data tones and add the chains'
weighted partials. For each PRB the block also accumulates the covariance of
the residual left on the PT-RS tones after derotation, which the modem's
channel estimator reads back.

The block is ``cpe_top``, built in ASAP7 for 1.0 GHz at SS. It contains four
instances of the hardened partition ``cpe_chain``, one for each receive chain,
placed as mirrored pairs around a vertical spine of top-level logic. The spine
closes the phase loop, adds the chains' partials and carries the host ports.

============  =====  ============  ==========  ===========
instance      panel  polarization  place       orientation
============  =====  ============  ==========  ===========
``u_chain0``  A      H             north-west  R0
``u_chain1``  A      V             north-east  MY
``u_chain2``  B      H             south-west  R0
``u_chain3``  B      V             south-east  MY
============  =====  ============  ==========  ===========

Each chain takes 1,584 tones a symbol at one tone a cycle, with no
back-pressure, and every unit must sustain that rate. The first P tones
of a symbol are PT-RS tones and the rest are data tones. The ports, the number
formats, the arithmetic to the bit and the rules seen at the ports and
registers are given in the Interface document. This specification describes
the structure behind them and the reasons for it. Findings of the Design
review are cited by their ids (R1 to R11, S1 to S5).

A symbol through the block
--------------------------

Take a symbol with P = 32, arriving on the four chains within a few cycles of
each other.

#. Each chain registers the tone at its partition pin and counts it. Tones 0
   to 31 go to the correlator and into the PT-RS buffer. Tones 32 to 1,583 go
   into the data FIFO.
#. For PT-RS tone k the correlator reads channel word k, forms g = h0 + h1 and
   accumulates y conj(g). After tone 31 the chain sends the symbol's
   correlation to the spine.
#. The spine collects the correlations for up to 8 cycles after the first one,
   adds the two of each panel, takes each panel's angle in a vectoring CORDIC,
   runs the coupled loop and turns the two new phases into cos and sin. It
   sends ``ph_valid`` with each panel's pair to all four chains in the same
   cycle, 33 cycles after the last chain's last PT-RS tone.
#. Each chain then reads its data FIFO from the symbol's first data tone,
   derotates each tone, multiplies it by the two weights of its tone pair and
   sends the two-layer partials to the spine.
#. The spine adds the four chains' partials of the same data tone and drives
   ``cmb_`` at the south end of the spine.
#. After the release each chain also takes its 32 PT-RS tones back out of the
   PT-RS buffer, one every 4 cycles, derotates them with the same phase,
   subtracts the channel and adds the residual's products into the row of the
   tone's PRB. This covariance pass takes 128 cycles and ends long before the
   next symbol.

The four chains are released in the same cycle, and each FIFO starts at its
symbol's first data tone. The spine spaces its releases by at least
1,584 - P cycles, so the previous symbol's data tones have left every FIFO by
then. The partials of one data tone therefore reach the spine together,
whatever the chains' skew at ingress. The data FIFOs are also the deskew
buffers, and the combiner needs no alignment stage.

Chain partition
---------------

``cpe_chain`` has five units. Every partition input and output is registered
right at its pin, with no logic between pin and register. Cycle counts below
start at the partition pin.

Ingress and PT-RS separation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ingress counts valid tones and steers them. PT-RS tones go to the
correlator and are written into the PT-RS buffer, 128 x 26 flops with one
entry for each PT-RS tone (P is at most 128). Data tones go into the data
FIFO, 64 x 26 flops. The symbol's P and PRB map are taken at tone 0 and travel
with the symbol as a tag beside the FIFO, and the covariance pass uses the same
tag. There are four tags, because a symbol keeps its tag until its covariance
pass has started.

A chain holds at most one unreleased symbol. ``ph_valid`` releases it and
stores the phase in its tag. If the chain's next tone 0 finds it still
unreleased, the symbol is forgotten: the new symbol takes its tag and
``st_drop`` pulses. The FIFO notes its write pointer at each tone 0, and a
forget or a drop rewinds the write pointer to that note. This removes exactly
the newest symbol's queued tones, since they are the last ones written and
none of them has been read, and the older symbols' tones stay in place. A
dropped symbol refuses its remaining data tones, and so does a symbol whose
tone was lost to a full FIFO.

=====  ============================================================
cycle  stage
=====  ============================================================
1      ``rx_`` pin register
2      tone count and steering, buffer or FIFO write, channel RAM
       address for the correlator
=====  ============================================================

A chain is framed by count. After its enable rises, and after ``rst_n``, a
chain waits until it has seen ``rx_valid`` low once, and the next valid tone is
tone 0 (the Interface document, section Symbol framing). Framing from the
first valid tone misframes a chain for ever when it is enabled in mid-symbol,
for example when the copy after ``rst_n`` alone enables it while tone 700 is
arriving. The ingress carries no symbol marker, but a symbol at 120 kHz
spacing lasts over 8,000 cycles and a real stream always goes idle between
symbols. The wait costs nothing.

PT-RS correlator
~~~~~~~~~~~~~~~~

=====  ============================================================
cycle  stage
=====  ============================================================
1      channel RAM read of word k
2      g = h0 + h1, tone registered beside it
3      four 13 x 17 products
4      complex sum, 37-bit accumulate
=====  ============================================================

After tone P - 1 the sum is shifted and registered into the ``corr_`` pins,
with ``corr_reacq`` set when a channel commit has been taken since the last
correlation (see Channel updates). During the PT-RS tones the channel RAM is
read once a cycle.

Derotator
~~~~~~~~~

The derotator holds data tones in the FIFO until ``ph_valid`` releases their
symbol. A kept symbol owns the next 1,584 - P output slots, from the cycle
after the release, and each slot reads one tone. If the previous kept symbol
is still in its slots, the new symbol starts right after its last slot and
its phase waits in its tag. This happens only at the partition standing
alone, because the spine spaces its releases. A symbol dropped at its release
(first data tone not in the FIFO, or a tone lost to a full FIFO) takes no
slots, because its tones have already been rewound out of the FIFO. A tone
lost in the release cycle drops the symbol in the same way. Later losses
cannot happen, since from the cycle after the release a kept symbol reads a
tone in every cycle in which the FIFO holds one. Every drop pulses ``st_drop`` (the Interface
document, section Late and stopped chains).

=====  ============================================================
cycle  stage
=====  ============================================================
1      FIFO read, slot count
2      four 13 x 16 products with cos and sin
3      sums and shift, y' register
=====  ============================================================

Two-layer weight multiplier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data tones 2m and 2m + 1 share weight word m, which is word m/4 of bank
m mod 4. The bank is read once for the pair and the word is held for the
second tone. The multiplier thus reads one bank every 2 cycles and each bank
once every 8 cycles. The other 7 cycles of each bank are free for loads.

=====  ============================================================
cycle  stage
=====  ============================================================
1      weight bank read, on the first tone of the pair
2      eight products, two layers
3      sums and shift
4      ``part_`` pin register
=====  ============================================================

Covariance accumulator
~~~~~~~~~~~~~~~~~~~~~~

After the release the accumulator takes the symbol's PT-RS tones from the
PT-RS buffer in order, derotates each one with the symbol's phase and forms the
residual r against the channel. It adds abs(r)^2, r conj(h0) and r conj(h1)
into the row of the tone's PRB by read-modify-write. With ``COV_MACS`` = 1
there is one complex multiply-accumulate, and a tone takes four cycles.

===========  ==============  =====================
slot cycle   MAC             covariance RAM
===========  ==============  =====================
0            derotate        read row prb(k)
1            abs(r)^2
2            r conj(h0)
3            r conj(h1)      write row prb(k)
===========  ==============  =====================

The tone's channel word is read in the slot before. The next tone reads its row
after this write, and the two PT-RS tones of one PRB add up in order without a
bypass. With ``COV_MACS`` = 2 the four products pair up over two cycles, the
RAM is read and written in every slot, and the second tone of a PRB pair takes
its row from a bypass of the first tone's write. A pass lasts 4P cycles (2P
with two MACs), at most 512. The accumulator is idle again 4P + 11 cycles
(2P + 11 with two MACs) after ``ph_valid`` is taken at the partition pins, or
up to 4 cycles later when a readback is being served at the release.

Spine
-----

The spine holds the host side and the logic that joins the chains.

AHB-Lite slave and registers
   On ``hclk``. All registers live here, and an access does not wait for
   ``clk``. The slave answers with no wait states. The configuration copy to
   ``clk`` and the status crossing are described below.

Load router
   The port register at the north end holds 8 channel credits and 4 weight
   credits for each chain, one for each entry of the chain's two load queues.
   A word leaves the port register only with a credit of its kind, and the
   partition returns the credit with ``wl_chan_free`` or ``wl_weight_free``
   when the entry empties. The word then passes a register beside the north
   pair and, for the south pair, a second one beside the south pair, before the
   partition's ``wl_`` pin register. Nothing below the port register stalls.

Readback
   A request goes down like a load to the chain's ``cr_req_`` pins, and the two
   response beats come up through the same stages to the port registers at the
   north end. Only one request is outstanding, and responses keep request
   order without a queue.

Phase loop
   Placed at the middle of the spine, level with the die centre, so the
   ``corr_`` and ``ph_`` paths of the north and south pairs are equal. Its
   stages are listed under Phase-loop latency. The window logic discards
   correlations for 1,568 - P cycles after each close, and the schedule to
   ``ph_valid`` starts at most once each 1,584 - P cycles, with a closed
   window's sums held until then (the Interface document, sections Late and
   stopped chains, and Throughput and latency). Both counts take P from the
   adopted settings that the spine sends to the chains, which at a close
   still hold the P of the closing window's symbol. The vectoring CORDIC is shared
   by the two panels, with panel B one cycle behind. The rotation CORDIC has
   one lane for each panel, and both pairs leave in the same cycle. The
   frequencies and predictions are updated after the phases leave, off the
   loop's path, because only the next symbol needs them.

Combiner
   Adds the partials of the four chains and drives ``cmb_``.

=====  ============================================================
cycle  combiner stage
=====  ============================================================
1      spine input register of each chain's partials
2      pair sums, north beside the north pair, south beside the south pair
3, 4   north sum carried south, south sum held to match
5      final sum into the ``cmb_`` output register
=====  ============================================================

The coupled loop works on the common and differential parts of the two panel
errors, e_c and e_d, and integrates them into the frequencies w_c and w_d. The
equations are in the Interface document, section Datapath. We split the error
after wrapping the difference, because a split taken before it breaks at a
half turn. With e_A = +179 and e_B = -179 degrees the naive split gives
e_d = +179, and a 2 degree step flips it, so w_d would integrate half turns
between two panels only 2 degrees apart (R6).

Memories and access rules
-------------------------

==========  ===================  =====  ==========================  ===================  ==========================
RAM         macro                count  content                     written by           read by
==========  ===================  =====  ==========================  ===================  ==========================
channel     ``fakeram7_128x64``  1      h0 and h1 of PT-RS tone k   load port            correlator (one a cycle),
                                                                                         covariance (one each 4)
weights     ``fakeram_256x64``   4      w0 and w1 of tone pair m    load port            multiplier (one bank each
                                                                                         2 cycles)
covariance  ``fakeram_256x128``  1      one row a PRB               accumulator, sweep,  accumulator, readback
                                                                    readback clear
==========  ===================  =====  ==========================  ===================  ==========================

The counts are per chain, and the word layouts are in the Interface document,
section Numeric formats. Every RAM is single-port and sits behind a wrapper
with a behavioural model. The datapath has priority. The load and
readback ports take the cycles it leaves and hold their ready low while they
wait. Three rules keep the shared RAMs consistent.

Channel RAM
   Channel words are written only from the end of a covariance pass to the
   chain's next tone 0, or while the chain is disabled. The pass re-reads the
   channel word up to 5P + 41 cycles into the symbol, so a word landing
   between the correlation and the pass would give one symbol two channel
   estimates, and its residual would carry the difference (R2). The window is
   about 880 cycles with back-to-back symbols at P = 128 and over 7,000 in a
   real stream. A full update of 128 words and its commit fits one window.
   Words wait for the window in the chain's channel queue of 8 entries.

Weight banks
   The multiplier reads weights through the whole data part of a symbol, so
   there is no window. A weight word takes effect for its word alone,
   within a fixed number of cycles of its acceptance, and the Interface
   document (section Load port) states which read first sees it. The bound is
   fixed because weights have a queue of their own and do not wait behind a
   channel word that is held for the window. With one queue, an accepted weight could
   wait hundreds of cycles behind such a word and a symbol would read an old
   weight (S4).

Covariance RAM
   A readback is served only while the accumulator is idle, from the end of a
   pass to the next release, as a read and a zero write in the next cycle. With
   one MAC a tone reads row p at t and writes it at t + 3, so a readback that
   read at t + 1 and cleared at t + 2 would report the value twice and the
   tone's write would undo the clear (R1). Because the RAM has no reset, after
   every ``rst_n`` each chain sweeps its rows to zero before ``cr_req_ready`` rises.
   The sweep covers all 256 rows, not only the 132 PRBs of the carrier,
   because the PRB map can address any row.

Channel updates and re-acquisition
----------------------------------

The channel estimator measures the channel at a DMRS occasion, and its
estimate already contains each panel's common phase at that moment, which is
the phase the loop has been tracking. After an update the correlations measure
the phase against the new channel, and the measured phase steps back by the
tracked amount. With 140 degrees tracked, for example, the next symbol measures
about 10 degrees while the loop predicts 150. Without help the loop would take
the step as an error, derotate the next few symbols wrongly and integrate a
false frequency step at every DMRS occasion (S1).

The host therefore sends a channel commit (load address [10:8] = 5) after the
last channel word of an update. The commit goes through the chain's channel
queue behind the words and takes effect only after all of them have been
written in a channel window. It marks the chain's next correlation with
``corr_reacq``, and for that symbol the spine takes the panel's phase directly
from the measurement (REACQ). The frequencies w_c and w_d are kept, because a
new channel moves the phase reference but not the oscillators' frequency
offsets.

Both chains of a panel should get their update and commit between the same two
symbols. Otherwise one symbol adds two correlations measured against different
references.

Configuration copy and adoption
-------------------------------

The registers are in the ``hclk`` domain. A copy to ``clk`` is a request and
acknowledge handshake from a holding register, which is loaded when the
request rises and frozen until the acknowledge. A write during a copy sets a
dirty bit, and another copy follows the acknowledge. After either reset a full
copy runs. After ``rst_n`` the datapath stays disabled until it has landed,
while after ``hresetn`` alone the ``clk`` domain runs on its settings until
then. These rules
fix the cases where a copy was lost after ``rst_n`` alone, or torn by a second
write 2 ns after the first, so that P = 0x20 then 0x40 could land as 0x00 or
0x60 (R3).

In the ``clk`` domain the copy lands in two parts. ENABLE acts as soon as it
lands. P, the PRB map, LOOP and THRESH go to a pending set, which the spine
adopts when it issues ``ph_valid``. Each chain takes an adopted P and PRB map
at its next tone 0, and a symbol keeps the settings it started with to the end
of its covariance pass. Adopting at ``ph_valid`` works because ``ph_valid``
comes after every included chain has passed the symbol's tone 0 and long before
any chain's next tone 0, so all four chains change at the same symbol. Applied
at an arbitrary cycle, a change of P from 32 to 64 while a symbol is queued
would release 32 tones as the head of the next symbol, and two chains inside
the skew window could split one symbol differently (R10).

ENABLE is kept out of the pending set, and the pending set is adopted at once
while every chain is disabled. A disabled block issues no ``ph_valid``, so an
ENABLE that waited for one would never start the block, and a change made
while ingress is idle would reach the chains one symbol late (S3). Software
changes P or the PRB map between bursts by disabling the chains, writing the
change and enabling them again. It should wait for CFGSTAT to show the change
landed before it writes the enable, so that the two arrive in separate copies.
The exact timing is in the Interface document, section Registers.

Status
------

The chains and the phase loop report events (DROP, LATE and COAST) as toggles
and counter increments that cross into ``hclk``. The sticky bits live in
``hclk`` with write-one-to-clear, and an event wins over a clear in the same
cycle. With sticky bits in the partitions and a copy in ``hclk``, a clear
reached only the copy and the next copy set it again, or a clear sent down
wiped an event that had not been read (R11). Events of one kind on one chain
are far enough apart for the toggle crossing (the Interface document, section
Registers).

Phase-loop latency
------------------

The data tones wait for their phase in the flop FIFO, and the loop's latency
sets the FIFO depth. The bound from the last PT-RS tone of a symbol at any
ingress to that symbol's phase at all four derotators is 48 cycles.

=========================================================================  ======
step                                                                       cycles
=========================================================================  ======
``rx`` port to ingress register, PT-RS separation                          2
channel RAM read, complex multiply, accumulate                             4
partition output register, spine input register                            2
panel sum                                                                  1
vectoring CORDIC, 16 iterations at two a cycle, panel B one cycle behind   10
error, coupled update                                                      3
rotation CORDIC, two iterations a cycle                                    9
spine output register to partition phase register                          2
**total from the last chain**                                              **33**
wait for the other chains, at most                                         8
**total from the first chain**                                             **41**
=========================================================================  ======

Each CORDIC takes one cycle to fold its input into the right half-plane and
eight stages of two iterations. At one iteration a cycle the two CORDICs would
take 16 cycles more, 49 from the last chain and 57 from the first, and the
bound would fail even for the earliest chain. We expect two 27-bit
add-subtract steps in series to fit one cycle at SS, and the first synthesis
checks it. With two a cycle the bound holds from the last PT-RS tone at every
ingress, the earliest included, with 7 cycles to spare.

The data FIFO is sized from the same table. The chain that finishes its PT-RS
tones first waits at most 41 cycles, so it holds at most 41 data tones at its
release, plus one or two that arrive while the release passes the ``ph_`` pin
register. We add a reserve of one more skew window (8 entries) and round 49 up
to the next power of two, which gives 64 entries. The release spacing can
hold back-to-back symbols with P below 8 for up to 8 - P more cycles, which
the reserve covers.

Floorplan
---------

Partition
~~~~~~~~~

The partition's content is estimated at 28,000 cells, about 5,000 um2, plus
4,574 um2 of RAM (four 16.72 x 42 um weight banks, a 16.72 x 84 um covariance
RAM and a 16.72 x 21.6 um channel RAM). At 54% utilization (cells, taps and
RAMs over the core) the core is about 17,700 um2. With the height 1.2 times
the width, that gives about 121 x 146 um. The first synthesis fixes the real
figure.

The first full-size synthesis gave 61,285 cells (8,709 flops) and 8,168 um2,
which scan makes 8,803 um2. With about 90 um2 of taps and 4,575 um2 of RAM,
54% needs 24,900 um2 of core, so the first core was 144.0 x 172.8 um (aspect
1.200). It was 55.0% full once placed and 58.74% in the signed-off layout
(run cpe_chain_final_4): the clock tree, hold buffers and timing repair added
about 930 um2, 6.8% of the placed content. The core is therefore 148.4 x
178.2 um (2,748 sites by 660 rows, aspect 1.201), 51.9% full once placed, so
that the final layout lands near 55%. Utilization is checked at 54% plus or
minus 3 points, on the placed partition in CI and on the final layout. The
run records give the measured figures.

The RAMs stand upright in two columns of 126 um each, stacked with gaps of
2 um or less because their pins are only on one side.

* Banks 0 to 2 stand against the inner edge, in R0, beside the weight
  multiplier.
* The covariance RAM and bank 3 stand against the outer edge, in MY, beside
  the covariance accumulator.
* The channel RAM stands in the core beside the correlator and the ingress.

R0 and MY turn the M4 pin faces into the logic. Four banks in one column
would be 168 um tall against a partition 146 um tall, and the 54% and 1.2:1
targets cannot give 168 um (R7). Bank 3 is therefore about 90 um from the
multiplier. Its read (about 220 ps at the typical corner, an estimate) plus
that wire still fits the cycle.

The inner edge carries about 355 pins (``cfg_``, ``corr_``, ``ph_``,
``part_``, ``wl_``, ``cr_``, ``st_``, scan, ``clk`` and ``rst_n``). At one pin
every four M6 tracks (0.256 um) they need about 91 um of the 146 um edge, and
pins may lie over the RAM column on M6. The clock pin sits at the middle of
the inner edge, with ``corr_`` and ``ph_`` beside it. The 27 ``rx_`` pins use
the free 18 um at the south end of the outer edge. MY keeps the order of the
pins along the inner edge, and one pin order serves all four placements.

.. code-block:: text

     outer edge (west in R0)                        inner edge (toward the spine)
     +-------------------------------------------------------------+
     | +-----+                                             +-----+ |
     | |     |   covariance                                | wt0 | |
     | | cov |   accumulator          weight multiplier    | R0  | |
     | | RAM |                                             +-----+ |
     | | MY  |                                             +-----+ |
     | |     |        PT-RS buffer        derotator        | wt1 | |  clk, corr_, ph_
     | |     |                            data FIFO        | R0  | |  at the middle
     | +-----+                                             +-----+ |
     | +-----+                                             +-----+ |
     | | wt3 |     +------+                                | wt2 | |
     | | MY  |     | chan |   correlator                   | R0  | |
     | +-----+     | RAM  |                                +-----+ |
     |             +------+   ingress                              |
 rx_ ->                                                            |
     +-------------------------------------------------------------+
                            about 121 x 146 um

Top
~~~

The west instances are placed R0 and the east ones MY about the spine.
Panel A is north and panel B south. The east pair is the same netlist flipped,
so the clock pin and every other inner-edge pin face the spine in all four
placements.

.. code-block:: text

               north: hclk, AHB, wl_, cr_, test
          +-----------+ +------+ +-----------+
          | u_chain0  | |      | | u_chain1  |
   rx0 -> | R0        | |      | | MY        | <- rx1
          +-----------+ |spine | +-----------+
              10 um     | 30um |     10 um
          +-----------+ |      | +-----------+
   rx2 -> | u_chain2  | |      | | u_chain3  | <- rx3
          | R0        | |      | | MY        |
          +-----------+ +------+ +-----------+
               south: clk, rst_n, cmb_

The spine is 30 um wide. At the partition's average cell size its 17,000
cells fill 25 to 35% of it, depending on the mix, and the rest of its tracks
carry the vertical buses. The channels between the north and south partitions
are 10 um, under the 12 um limit, and hold no logic. Each partition stands
1 um from the spine, and the die keeps a 5 um margin at its edges.

=========  ===========================================  ======
dimension  sum (plan)                                   um
=========  ===========================================  ======
width      5 + 121 + 1 + 30 + 1 + 121 + 5               284
height     5 + 146 + 10 + 146 + 5                       312
=========  ===========================================  ======

With the partition as built (150.6 x 180.4 um with its ring), the top is
5 + 150.6 + 30 + 150.6 + 5 = 341.1 um wide and 5 + 180.4 + 10 + 180.4 + 5 =
380.7 um tall. The partitions abut the spine strip, so the only channels are
the 10 um ones between north and south.

The north end carries about 270 pins and the south end about 80. Both fit the
spine's 30 um on M5 and M7. Each ``rxN_`` group sits on the west or east edge
beside the free part of its partition's outer edge, 5 um from the partition
pins. The top routes on M1 to M7 and keeps M8 and M9 for power.

Clocking
--------

The main clock enters at the south end of the spine. A scripted trunk runs up
the spine to the die centre, where a central driver feeds four equal branches
to the four partition clock pins and the spine's branches. Each partition
clock pin is 78 um north or south of the centre and 16 um to the side, so the
four branches are equal and the partition abstract sees one clock arrival in
every placement. The trunk below the centre is common to every path between
the levels, so its variation cancels.

========================================  ==========================================
insertion at SS, from the ``clk`` port    plan
========================================  ==========================================
trunk to the die centre                   120 ps
branch to the partition clock pin         60 ps
partition tree to the flops               200 ps
flops, whole domain                       about 380 ps, within 25 ps of each other
spine flops                               balanced to the partitions' flops
RAM clock pins                            about 40 ps before the flops
clock-gate clock pins                     earlier by the gate's delay
========================================  ==========================================

The limits are 600 ps of insertion and 100 ps of skew over every flop and RAM
clock pin of the flat design. The plan uses about 380 ps and 65 ps (25 ps of
flop spread and the 40 ps RAM offset).

RAM clock pins
   The RAMs need 50 ps of hold on about 500 inputs per chain (from their
   typical-only Liberty, an estimate). An early RAM clock takes part of that,
   but the offset is built from clock buffers and shrinks to about half at FF,
   where hold binds. A 50 ps offset at SS would leave about 2 ps of hold slack
   at FF on about 2,000 inputs (R9). The offset is therefore set from the FF hold report
   and kept to about 40 ps at SS, and hold repair pads the rest with delay
   cells, for which each RAM's pin side keeps room. The RAM clock pins are
   taps of the register tree, not a separate tree. The offset is then a
   chosen number of buffers rather than whatever macro balancing gives.

Gated leaves
   An ICG adds 37 to 73 ps at SS. A gated spine register at about 440 ps
   against a RAM clock pin at 330 ps would be 110 ps of skew (R8). Each gate's
   clock pin therefore taps the tree earlier by the gate's own delay, so that
   its registers land with the free ones.

Spine flops are balanced to the partitions' flops, not to the partition pins.
Skew and insertion are measured flat, over every flop and RAM clock pin, at SS
and at FF, by the project's flat timing script, since sign-off times each level
by itself. The results are in the run records. The fabric clock ``hclk`` has a
separate small tree at the north end, where its registers are.

Timing budgets
--------------

Top-level ports
~~~~~~~~~~~~~~~

The port budgets are listed in the integration notes, section Port timing.
They are counted from the mean clock arrival at the block's registers, which
is sign-off's convention (``at_mean_arrival`` in the SDC). Before the tree is
built this is the ideal clock. Afterwards the reference moves to the mean
arrival, so the 380 ps of insertion sits inside the reference instead of
coming out of the budget (S5). The port registers must stay within sign-off's
port-skew window around the mean (5% of the period on ASAP7). We therefore do
not clock them early for useful skew, and a 60 ps early clock would fall
outside the window.

An output path of ``cmb_``, ``wl_`` or ``cr_`` at SS leaves this much slack.
The cell figures are read from the SS Liberty at typical slews and are
estimates until the run records give them.

=================================================  =========  ============
ps                                                 ``cmb_``   ``wl_``,
                                                              ``cr_``
=================================================  =========  ============
period                                             1000       1000
output delay                                       -450       -500
setup uncertainty                                  -30        -30
port register clocked after the mean, at most      -25        -25
late derate of the launching clock, 5% of 380      -19        -19
clock to output (DFFHQNx1), with 5% derate         about -70  about -70
port buffer (BUFx2) and wire into 5 fF, derated    about -45  about -45
slack                                              about 360  about 310
=================================================  =========  ============

Counted from the ideal edge at the port instead, the insertion would come off
these figures and leave about -20 ps and -70 ps. Ingress has 1000 - 650 - 30
= 320 ps for the input buffer, the 5 um to the partition pin and the pin
register's setup. The AHB-Lite ports have 2000 - 800 - 30 = 1170 ps.

The crossings between ``clk`` and ``hclk`` and the asynchronous ``rst_n`` are
bounded at 1.0 ns with no hold check. Every crossing passes a synchroniser or
a handshake whose data is held for several cycles, so the bound only keeps
the skew between the bits of a word below one ``clk`` period.

Cells are LVT, with SLVT only where repair needs it, to stay within the
specification's limit of 25% SLVT.

Partition ports
~~~~~~~~~~~~~~~

Every partition pin is registered at the pin, and the four branches give every
placement the same clock arrival, so one set of budgets serves all four
placements in both orientations. The partition SDC counts them from the mean
arrival at the partition's registers, like the top.

The first cut came from the floorplan: 700 ps at the ``rx_`` inputs, 400 ps at
every other input and output, 3 ns in ``shift``, and 0 for every minimum. The
budgets were then rebudgeted once from flat timing of both levels on
sign-off's extraction (cpe_top_final_13 with cpe_chain_final_7, run record
partition_rebudget_1). For an input we read its latest arrival at SS and its
earliest at FF against the partition's mean clock arrival. For an output we
read how long before the capturing top register's required time it must
leave the partition. The worst of the four instances sets each figure.

One margin covers what a top rebuild can move a boundary path, and the
ingress pins decide how large it can be. Flat timing leaves the ``rx_``
paths 43.3 ps of setup at SS and 9.2 ps of hold at FF, and the partition
repairs hold 10 ps past zero, so a margin of 15 ps at SS and 10 ps at FF
(the FF delays are about two thirds of the SS ones) still leaves those
paths a few picoseconds either way. Maxima are the SS figure plus 15 ps and
minima the FF figure less 10 ps, rounded outwards to the picosecond. A
first set with 40 and 25 ps, sized on the spine's 36 ps move between
cpe_top_final_12 and cpe_top_final_13, closed that window: the partition's
global route ended 9.9 ps short of hold at an ``rx_`` pin register, which
its repair left, and 19.0 ps short of setup (run partition_rebudget_1).
A top rebuild that moves a boundary path by more than the margin shows up
in the flat checks. Release 1.0's layouts (run clean_build_7) moved eight
maxima past their budgets, by 1.1 to 53.4 ps (Integration notes, section
Partition budgets), and its flat checks passed.

==========  =========  ========  ========  ==========  ==========  ======================================
pin group   direction  func max  func min  shift max   shift min   top register or port at the far end
==========  =========  ========  ========  ==========  ==========  ======================================
``rx_``     input      723       -2        3073        -2          top ``rx`` ports (650 ps budget)
``cfg_``    input      356       33        356         33          ``u_config_rx`` pair registers
``ph_``     input      328       49        328         49          ``u_phase`` pair registers
``wl_``     input      265       29        265         29          ``u_load`` fan-out registers
``cr_``     input      250       35        250         35          ``u_readback`` fan-out registers
``scan_``   input      677       250       5177        250         lockup latches, open while low
``rst_n``   input      512       171       512         171         ``u_reset`` core reset register
``corr_``   output     37        -6        37          -6          ``u_phase`` window registers
``part_``   output     40        -2        40          -2          ``u_combiner`` input registers
``wl_``     output     55        17        55          17          ``u_load`` free flags
``cr_``     output     96        1         96          1           ``u_readback`` data registers
``st_``     output     65        19        65          19          ``u_event_tx`` drop registers
``scan_``   output     705       2         3205        2           lockup latches, top ``scan_out`` ports
==========  =========  ========  ========  ==========  ==========  ======================================

The scan inputs' minimum stays at 250 ps, below the 527 ps measured in
``func``, because sign-off's port entries need one range that every group
narrows. That is still far more than hold at those pins needs. The
implementation flow leaves ``scan_en`` free and times the ``func`` figures.

Budgets at the top
~~~~~~~~~~~~~~~~~~

The top is implemented against these budgets, not against the partition's
own slack. Its flow reads each partition through a budget model, which is
the partition's Liberty view without the setup and hold checks at its
inputs, and its flow SDC puts a budget constraint on every partition pin
(``constraints/cpe_top_budgets.tcl``). Sign-off and the flat checks still
read the partition's own view and its netlist.

A budget counts from the mean clock arrival at the partition's registers in
flat timing, which already holds the top's trunk and branch. For instance
*i* the flow takes the late and the early mean as

    M_late(i) = A_late(i) + 1.05 L_late(s),  M_early(i) = A_early(i) + 0.95 L_early(s)

where A is the arrival at the instance's clock pin in the top and L(s) the
partition's own mean latency at the slew s that the top delivers to that
pin, read without derates from the partition's latency table (written with
its views, RAMs left out as in the budget measurement). The factors are the
top's derates, which flat timing applies inside the partition too. The view's clock pin carries the same
latency (280.5 ps at SS in cpe_chain_final_7's view), so counting from A(i)
alone would miss it, and a mean taken from the partition's own derated
sign-off (303.0 ps at SS in release 1.0) would derate it twice. The maxima
are read in the slow scene and the minima in the fast one.

Each input pin becomes an endpoint of the flow's timing with the required
times below, counted from the ideal edge of period T. Each output pin
becomes a startpoint that leaves at the time given, so that the top's own
capture, with its 30 ps or 10 ps of uncertainty, leaves the share that the
budget allows. The output budgets are already net of that uncertainty, so
it enters once. Flat timing credits the clock path that a partition's
launch shares with the top's capture (late less early arrival at the trunk
driver where the branch leaves the spine's tree, c below), while a
startpoint with an input delay gets no such credit, so the flow adds it.

===========  =============================================  ==============================================
pin          maximum (setup, slow scene)                    minimum (hold, fast scene)
===========  =============================================  ==============================================
input        required at M_late(i) + max                    required at M_early(i) + min
output       leaves at M_early(i) + T - 30 - max - c        leaves at M_late(i) + 10 + c - min
===========  =============================================  ==============================================

Each share then reads as the budget less the slack of its check (plus the
slack, for a minimum), and ``make budget-readback`` compares that reading,
on sign-off's extraction of the top, with the shares that ``make
rebudget`` measures in flat timing.

When the top's flow reads the budget models (``TOP_PARTITION_MODEL =
budget``, which has not closed yet), hold at the boundary has one allowance,
the top's own reading error at the partition pins, A = 10 ps
(``TOP_BOUNDARY_HOLD_MARGIN``). The minima lie A
below the measured shares, and every hold repair of the top keeps its
budget checks A past the minima, whatever margin that repair keeps
elsewhere. The partition's own hold margin stands for its own routing moves
only.

Resets
------

``rst_n`` is asserted asynchronously and released through a three-stage
synchroniser, which ``test_mode`` bypasses. The spine sends a registered
synchronous reset to each partition. Functional registers use synchronous
resets, because no ASAP7 scan flop has an asynchronous one. The ready and
valid outputs follow the synchronised reset, as the Interface document gives
in section Ready and valid outputs in reset (R4).

``hresetn`` is released synchronously to ``hclk`` by the fabric, as AHB-Lite
requires, so the slave leaves reset with its master and needs no synchroniser.
The configuration copy is a return-to-zero handshake. The request rises with
the holding register and falls once the acknowledge is seen, and the
acknowledge is the synchronised request one ``clk`` cycle later, in reset
too. A copy lands on the rise of the synchronised request while ``clk_up`` is
set. ``clk_up`` falls one cycle after the synchronised ``rst_n`` falls and
rises 16 cycles after it rises, so it is low for at least 19 cycles. Each reset
leaves its side of the handshake at rest, so a reset of one domain never makes
the ``clk`` side land a holding register a second time. A request that ``hclk``
launched before it saw ``clk_up`` fall reaches the ``clk`` side within about
10 cycles, while ``clk_up`` is still low, and is acknowledged without
landing. A request that ``hresetn`` cuts short lands once or not at all. The
holding register is loaded again only after the acknowledge has fallen, so the
``clk`` side never samples a torn word.

What a reset of one domain alone does, and each reset's minimum length, are
given in the Interface document, section Resets.

Scan
----

Scan is full. Each partition has eight chains, and the top has nine.

* Top chain i (0 to 7) runs from ``scan_in[i]`` through a segment of spine
  flops and then through chain i of ``u_chain0``, ``u_chain1``, ``u_chain2``
  and ``u_chain3`` to ``scan_out[i]``. A lockup latch sits at each hop between
  the spine and a partition and between partitions.
* Chain 8 holds the ``hclk`` flops.

Shift runs at 100 MHz on both clocks. ``scan_en`` is also the test enable of
every clock gate, and ``test_mode`` bypasses the ``rst_n`` synchroniser. Chains
are stitched by placement after synthesis and closed for hold at FF like the
functional paths. No chain ends on a synchroniser's first stage. The scan
ports stand in the RTL of both levels with their outputs tied low.

Power grid
----------

The partition grid uses M1 and M2 rails and M5 and M6 straps. M5 straps run
over each RAM to reach its M4 supply stripes, and the partition's supply pins
are on M6. The top lands on the partitions' M6 with M7 straps and adds an M8
and M9 mesh, fed from a bump array on M9 with a bump every 40 um for each
rail, VDD and VSS interleaved. Because M9 is thin, each bump feeds the mesh
over the area of its pad rather than at one point.

The static drop limit of 3% of the supply per rail is shared between the
levels, because their drops add. The partition has 1% and the top 2%. For the
analysis each 256x64 RAM draws 3 mW, the 256x128 RAM 5 mW and the 128x64 RAM
2 mW, which is 19 mW a partition and 76 mW in all. The logic's power comes
from the testbench's sustained workload, and the drop is measured in the run
records.

Size
----

=============  ============================  =============================
level          estimate (cells)              sizing
=============  ============================  =============================
``cpe_chain``  28,000 with one covariance    ``COV_MACS``, 1 or 2
               MAC
``cpe_top``    17,000 in the spine
unique         45,000
flat           about 129,000
=============  ============================  =============================

``COV_MACS`` is the parameter that moves size most. We plan 1, and 2 is
accepted. A second MAC adds one complex multiply-accumulate per partition and
halves the covariance pass. Much of the partition is flops, and the PT-RS
buffer alone has 3,328 and the data FIFO 1,664. These are estimates. The first
synthesis sets the real figures, and the runs record them.

Main sizes and margins
----------------------

=========================  ======================  ==============================================
quantity                   value                   derivation
=========================  ======================  ==============================================
partition core             about 121 x 146 um      (5,000 + 4,574) um2 / 0.54 = 17,700 um2,
                                                   height 1.2 x width
die                        341.1 x 380.7 um        see Floorplan, Top (plan: 284 x 312 um)
PT-RS buffer               128 entries             largest P
data FIFO                  64 entries              41 + 8 + margin, see Phase-loop latency
channel queue              8 entries               one credit for each cycle of the credit loop
                                                   to the south pair, about 8 cycles, so an open
                                                   window takes one word a cycle
RAM clock offset           30 ps at SS             the advance that RAM input hold at FF uses
                                                   (cpe_chain_final_7, R9)
RAM input hold             50 ps                   fakeram typical-only Liberty, an estimate
hold margin in partition   6 ps                    flat timing reads hold inside a block 4 to
                                                   6 ps worse than the block alone
RAM clock advance, routed  at most 35 ps at SS     the partition ECO pads a RAM clock until it
                                                   is within the bound (clean_build_5)
hold margin at the top     30 ps on the views      a view's clock-to-output comes from the
                                                   partition's late clock: 14 ps optimistic on
                                                   a part\_ output in clean_build_4; 15 ps
                                                   when the flow reads the budget models
                                                   (not closed)
hold buffers               a few % of cell area    about 500 RAM inputs per chain with a few
                                                   delay cells each, under the 10% limit
clock skew                 about 55 ps             25 ps flop spread + 30 ps RAM offset, of 100
static drop                1% + 2%                 partition + top, of 3% per rail
=========================  ======================  ==============================================

The channel queue does not need to hold a whole update. While the window is
closed it fills with 8 words, and the port then waits with the ninth. When the
window opens the queue drains at one word a cycle, and a 128-word update and
its commit take about 140 cycles of a window of 880 or more.

RTL freeze
----------

The RTL of both levels is frozen at commit d1a0706. The partition's routed
runs called for no change to it: the one setup miss they found, on the 16x16
products of the covariance MAC, came from the clock tree's spread after
routing and was closed in the partition's ECO (run cpe_chain_final_3). The
top's runs called for none either: its comparison with the RTL failed on
register names, which the top's flat synthesis settled (run
cpe_top_final_5), and its last setup miss, a CORDIC path into the vectoring
stage, was closed by useful-skew pads and threshold-voltage swaps in its ECO
(run cpe_top_final_7). A later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, and its run record names that reason.

Release status
--------------

Release 1.0 is the design of commit d046b84. Its run, clean_build_7, was a
``make signoff`` of that commit from empty build folders in two clones, with
the same logs, verdicts and figures in both: ``SIGNOFF PASS`` for
``cpe_chain`` (28 checks) and for ``cpe_top`` (29 checks), every project
check passing and every check failing on its broken input. Its main figures:
setup +8.2 ps in the partition, +5.6 ps at the top and +5.3 ps flat (SS);
hold +9.2 ps flat at FF; flat clock insertion 570.7 ps and skew 76.8 ps at
SS (353.3 and 56.4 ps at FF); hold buffers 7.19% and SLVT 18.50% of the
flat design; shared static drop 2.34%. The run record and the README give
the rest, and the README lists what is open.
