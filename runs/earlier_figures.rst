Figures of earlier layouts
==========================

These tables stood in the README until the partition was rebudgeted. Each figure names the run
that made it; the records of those runs are in this folder.

cpe_chain_final_7 and cpe_top_final_13
--------------------------------------

Signed off on the floorplan of 148.4 x 178.2 um partitions (commits f23dabe
and b74fcfa), with the partition's first-cut port budgets:

.. code-block:: text

   | target (the specification's) | limit | measured | run |
   |---|---|---|---|
   | sign-off, cpe_chain | SIGNOFF PASS | PASS, 27 checks | cpe_chain_final_7 |
   | setup and hold, cpe_chain, both modes | met at SS, TT, FF | setup +6.5 ps (SS), hold +4.7 ps (FF) | cpe_chain_final_7 |
   | partition utilization and aspect, final (`make check-outline`, partition half) | 54% (+/- 3), 1.2 | 55.69%, 1.2009 | cpe_chain_final_7 |
   | scan shift, partition (`make check-scan`, partition half) | all chains shift | 8 of 8 | cpe_chain_final_7 |
   | static drop inside the partition, with the RAM powers | 1% | 0.60% (VDD), 0.55% (VSS) | cpe_chain_final_7 |
   | clock slew, cpe_chain | 60 ps at TT | 43.6 ps | cpe_chain_final_7 |
   | hold buffers, cpe_chain (own report) | under 10% of cell area | 7,752, 5.6% | cpe_chain_final_7 |
   | SLVT, cpe_chain (own report) | at most 25% of cells (flat) | 19.1% | cpe_chain_final_7 |
   | sign-off, cpe_top | SIGNOFF PASS | PASS, 29 checks | cpe_top_final_13 |
   | setup and hold, cpe_top, both modes | met at SS, TT, FF | setup +4.6 ps (func SS), hold +7.7 ps (FF) | cpe_top_final_13 |
   | static drop in the top, partitions counted | 2% | 1.58% (VDD), 1.49% (VSS) | cpe_top_final_13 |
   | top clock at SS (sign-off `clocks`) | port skew 50 ps | latency 495.7 ps, skew 66.6 ps, port skew 13.0 ps | cpe_top_final_13 |
   | clock slew, cpe_top | 60 ps at TT | 33.2 ps | cpe_top_final_13 |
   | flat setup and hold, both modes (`make check-flat-timing`) | met at SS and FF | setup +4.6 ps (func SS), hold +14.6 ps (SS), +3.1 ps (FF) | cpe_top_final_13 with cpe_chain_final_7 |
   | flat clock insertion and skew (`make check-clock-tree`) | 600 ps, 100 ps | SS 572.2 ps, 93.1 ps; FF 356.5 ps, 65.6 ps | same |
   | hold buffers, flat (`make check-hold-buffers`) | under 10% of cell area | 5.50% (top 4.45%, 2,809 buffers) | same |
   | SLVT share, flat (`make check-vt-mix`) | at most 25% of cells | 19.06% | same |
   | static drop shared, per rail (`make check-ir-shared`) | 3% | 2.18% worst | same |
   | channels (`make check-outline`) | at most 12 um | 9.976 um between pairs | cpe_top_final_13 |
   | scan shift, top (`make check-scan`, top half) | all chains shift | 9 of 9 | cpe_top_final_13 |
   | four-state simulation after reset (`make check-xprop`) | no unknown control output | pass | RTL |

cpe_chain_final_4 and cpe_top_final_7
-------------------------------------

The previous floorplan (144.0 x 172.8 um partitions); function and bench
figures do not depend on the floorplan:

.. code-block:: text

   | target (the specification's) | limit | measured | run |
   |---|---|---|---|
   | throughput, tones per chain per cycle | at least 0.99 | 0.9987 | bench `workload` |
   | bench runs | all pass | 7 of 7, 20 s | `make bench` |
   | mutants caught, cpe_top | 26 of 30, control 14 of 20 | 30 of 30, 18 of 20 | `signoff --only mutants` |
   | mutants caught, cpe_chain | 26 of 30, control 14 of 20 | 28 of 30, 19 of 20 | cpe_chain_final_5 |
   | coverage, lines and branches | 90% | 99.7% and 99.3% | cpe_chain_final_4 |
   | sign-off, cpe_top | SIGNOFF PASS | PASS, 29 checks | cpe_top_final_7 |
   | setup and hold, cpe_top, both modes | met at SS, TT, FF | setup +4.0 ps (SS), hold +17.3 ps (FF) | cpe_top_final_7 |
   | static drop in the top, partitions counted | 2% | 1.16% (VDD), 1.40% (VSS) | cpe_top_final_7 |
   | clock slew, cpe_top | 60 ps at TT | 28.6 ps | cpe_top_final_7 |
   | hold buffers, cpe_top (own report) | under 10% of cell area | 2,790, 4.5% | cpe_top_final_7 |
   | flat setup and hold, both modes (`make check-flat-timing`) | met at SS and FF | setup +4.0 ps (func SS), hold +4.4 ps (FF), +15.6 ps (SS) | cpe_top_final_7 with cpe_chain_final_4 |
   | flat clock insertion (`make check-clock-tree`) | 600 ps | 543.1 ps (SS), 335.8 ps (FF) | same |
   | flat clock skew | 100 ps | 90.1 ps (SS), 60.7 ps (FF) | same |
   | hold buffers, flat (`make check-hold-buffers`) | under 10% of cell area | 5.51% | same |
   | SLVT share, flat (`make check-vt-mix`) | at most 25% of cells | 14.22% | same |
   | partition utilization, final (`make check-outline`) | 54% (+/- 3) | 58.74% (fail) | cpe_chain_final_4 |
   | channels (`make check-outline`) | at most 12 um | 10 um between pairs | cpe_top_final_7 |
   | static drop shared, per rail (`make check-ir-shared`) | 3% | 1.90% worst | cpe_top_final_7 with cpe_chain_final_4 |
   | top clock at SS (sign-off `clocks`) | port skew 50 ps | latency 463.2 ps, skew 75.8 ps, port skew 18.1 ps | cpe_top_final_7 |
   | scan shift, every chain (`make check-scan`) | all chains shift | 8 of 8 (partition), 9 of 9 (top) | same |
   | four-state simulation after reset (`make check-xprop`) | no unknown control output | pass | RTL |
