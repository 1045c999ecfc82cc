cpe_top ECO, incremental routing attempt 1 (not in the flow)
============================================================

Each top ECO round strips every data wire and routes the whole design
again (``top_eco_route`` in ``flow/scripts/top_eco.tcl``), so every path's
parasitics change and the worst paths moved by 25 to 55 ps a round
(cpe_top_final_9 and 10). This attempt routed only what a round changes and
kept every other wire. It ran the first ECO round on a copy of the routed
database of cpe_top_final_13 (``make -C flow top-eco``, eight threads) and
did not finish, so the flow keeps the full reroute. The change is not
committed.

What the attempt did
--------------------

* Only the nets of new, moved or resized cells, nets whose pins changed and
  nets left without wires lost their wires: 5,334 nets against the 36,781
  that the full reroute routes.
* The incremental global router, in a session read from a routed
  database, counts the routed wires against each gcell's capacity and then
  also takes the platform's 0.25 layer adjustment off what is left. M2
  read 494k resources that way, 690k without the adjustment and 609k at the
  first global route. This is the likely cause of the congestion that the
  incremental router reported before (and of the 300 um clock leaf of
  cpe_top_final_8). Reopened with the adjustment at 0, the round's global
  route used 1.41% with no overflow.
* The detailed router stopped after 2.1 minutes with DRT-1231 on the SE pin
  of ``u_spine.u_load.u_fanout.pair_payload[79]``, an untouched flop beside
  new cells. The pin was read from the router's log, the 23 data nets with
  M1 to M3 wires within 0.5 um of it lost their wires, and the retry ran.

Result
------

======================  ==========================  ==================================
figure                  full reroute (final 13)     incremental attempt
======================  ==========================  ==================================
nets routed again       36,781                      5,334, then 23, then 130
global route            13.48%, no overflow         1.41%, no overflow
detailed route          11.8 min, 0 markers         2.1 + 11.3 + 7.9 min, 229 markers
next extraction         -8.8 ps SS setup            not reached
======================  ==========================  ==================================

The 229 markers (141 shorts, 82 of them on M3 and 41 on M2, 66 end-of-line
spacings, 5 against the ``u_chain2`` obstruction on M6) all lie between x =
140 and 180 um along the whole spine, where the round's hold buffers stand
densest. Rerouting the 237 nets that they name gave the same 229 markers,
so the kept wires leave the router no room in that strip. Freeing every
data wire in windows around the markers, or in the whole strip, is the next
step and was not tried. Whether keeping the other wires brings a round's
move down to a few ps is therefore still open.
