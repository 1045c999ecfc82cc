Clean build 4: the second clone of clean build 3, restarted at the partition's ECO
==================================================================================

The second clone of clean build 3 (commit 9edc77d, empty build folder at
00:13) had repeated the first one's figures through the top's clock tree
when it was stopped at 02:20. The clone was moved to commit 169c933, whose
partition ECO repairs hold to 15 ps instead of 8, and ``make signoff`` was
started again in the same build folder. The stamps redid the partition's ECO
and everything after it, the top from synthesis on, since the partition's
views had changed. This is not an empty-folder run.

Partition
---------

The ECO inserted 2,339 hold buffers (101 at 8 ps). The flow's final report
read +2.39 ps of setup and +1.96 ps of hold, and sign-off's timing, clock
and electrical checks in the clone passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=1 setup_slack_ns=0.00239 hold_slack_ns=0.00276
