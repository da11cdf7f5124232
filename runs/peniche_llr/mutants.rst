Top mutants: the last survivors
===============================

The sign-off's bench, coverage and mutant checks were run at the top on commit 6607cfb with ``signoff run signoff/peniche_llr.toml --only lock,design,bench,coverage,mutants -j 6``. All five checks pass, and the eleven bench runs take 14.9 s together::

    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 338 s
            note: survivor 3 (all): rtl/part/count_store.sv:247: the case match for 'CLEAR: begin' stuck at 1, ...
            note: survivor 101 (control): rtl/top/reg_bridge.sv:108: 'state == STATE_IDLE && request_level' inverted ...

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines
     - 99.04 % (1137 of 1148)
     - 99.04 % (1137 of 1148)
   * - branches
     - 98.34 % (473 of 481)
     - 98.34 % (473 of 481)
   * - mutants
     - 93.33 % (28 of 30)
     - 96.67 % (29 of 30)
   * - control mutants
     - 95 % (19 of 20, 2 proved equivalent)
     - 95 % (19 of 20, 2 proved equivalent)

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - outcome
   * - 23
     - ``count_store.sv:168``, ``counter_ahead`` stuck at 0 in ``counter_ahead <= 1'b0;``
     - caught by ``count_rules``
   * - 3
     - ``count_store.sv:247``, the ``CLEAR`` case match stuck at 1 in the logic of ``issue_enable``
     - equivalent
   * - 101
     - ``reg_bridge.sv:108``, the load condition of ``cfg_addr`` inverted
     - equivalent

Mutant 23 lets ``counter_ahead`` fall one cycle after it is set. It only shows when a counter access is already waiting behind another count store operation at the update request and is still waiting two cycles later, and only the 64-cycle clear after a ``COUNT_READS`` write lasts that long. The count rules run now writes ``COUNT_READS`` while a one-read retry waits for feedback, writes counter t=1 b=1 of the retry's context, and sends a one-beat ``fb_ok`` feedback 20 cycles later. The counter write reaches the partition first, so the update must add to it. The mutant lets the update overtake the held write, which then overwrites the sum::

    ERROR cycle 91295: counter write ahead of a one-beat count pass partition 2 context 14 counter t=1 b=1 is 00010000, expected 0001001c

The same case exposed a gap in the bench. It expected every count pass to be released within 16 cycles of ``fb_last``, but an update that meets a running clear waits for it and the 16 cycles count from the end of the clear. The bench cannot see that end, so it now takes it as 64 cycles after the ``COUNT_READS`` write response, which is late by the bridge's response latency. In this case the release comes 50 cycles after ``fb_last`` and 11 cycles after that estimate.

Mutant 3 enables the count SRAM in every cycle outside the clear of every row, while the write enable, address and data paths keep their own decode. The added cycles are reads. Their data reaches ``row_zero`` either before the operation's own read replaces it or after the counter read, ``RECAL`` or update has taken its value, and the halving in update step 5 has priority over the one capture that falls in that step. The one added write is step 3 of a counter read, which writes back the row read in step 0 unchanged.

Mutant 101 loads ``cfg_addr`` in every cycle except those in which the bridge is idle with ``request_level`` high. The partitions and the RS engine take ``cfg_addr`` only in the first cycle of ``cfg_req``, and there both versions hold the AXI slave's address, which was captured at least one ``aclk`` edge before ``request_level`` rose. Otherwise the two differ only while every ``cfg_req`` is low, or when an AXI reset lets a new address in while a partition still holds ``cfg_req`` high, after that partition has captured its address.

RTL fix found by the counter tests
----------------------------------

The sweep of counter reads around a one-beat count pass in ``count_rules`` found a retry that stayed held. When a counter access started in the same cycle as ``update_request``, ``counter_ahead`` was set, and its clear on ``start_counter`` sits behind the ``update_request`` branch, so it stayed set. The update then waited for the next counter access. The set term now also requires ``!start_counter`` (commit 079c95a), and the new held-write case passes on that RTL.

Not checked
-----------

Mutants 3 and 101 are still counted as survivors, since their equivalence rests on reading the RTL and not on a proof. Every run used seed 1 only.
