Report queue under a burst
==========================

Cause
-----

The report queue keeps its 512 records in two single-port 512x32 banks and fetches the next record for
the port's head stage whenever that stage and its read pipeline are empty, which happens once for every
record sent. Up to commit a8e122b the fetch won the bank port in such a cycle, and ``full`` was raised
while a pushed record waited in the write register (``full = held[9] || (write_valid && read)``). The
arbiter then moved nothing in that cycle although the queue held far fewer than 512 records, so while the
port sent it moved at most 7 records in 8 cycles. Two channels that together make just under one record a
``clk`` cycle overflowed their 4-record FIFOs, which the interface specification (Records) does not allow
below 512 queued records.

Fix
---

A record in the write register now takes the bank port in every cycle, and ``full`` means 512 records
alone (commit 5730aa5). The head stage fetches in a cycle without a write. During a run of writes in
every cycle the port therefore waits, at most until the queue is full, and then fetches as before.

Bench
-----

The run ``test=queueburst`` (``tb/README.rst``) is the queue run's program followed by a reset and the
burst: channels 0 and 1 with ``LOW_THRESHOLD`` and ``HIGH_THRESHOLD`` 1, centre-only filter, a zero
baseline, then 100 random sets (samples 1 to 4,095) at one set every 17.6 ns, 0.99 records a ``clk``
cycle for about 200 cycles. Each record must come out in order and ``DROPS`` must read 0. The bench
allows twelve runs, so the burst shares a run with the queue program instead of having one of its own.

``signoff run --only design,bench`` on the RTL before the fix (a8e122b with the new case and run list) and
after it (dcc5cb3):

.. code-block:: text

   before: FAIL  bench  16 of 17 items passed
           fail run/test=queueburst: BENCH FAIL error limit reached in queueburst, after: ERROR 208064.844 ns
           section 4: record mismatch: got 5000010000000e23 (... ch 1 ... amp 3619), expected 5000010000000865
   after:  PASS  bench  17 of 17 items passed

For the figures below, a scratch copy of the burst with drops allowed (the bench's record mode 1) and
``QUEUE_LEVEL``, ``DROPS`` and ``RECORDS`` read against 0, so that the bench prints what it reads, ran on
both RTL versions at ``TAPS`` 5 and, with the parameter changed in a copy of the RTL, at ``TAPS`` 11. The
scratch program is not part of the bench.

=================================  ===============  ===============
figure                             before the fix   after the fix
=================================  ===============  ===============
``QUEUE_LEVEL`` after the burst    149              191
``DROPS`` channel 0 / 1            9 / 9            0 / 0
``RECORDS`` channel 0 / 1          100 / 100        100 / 100
=================================  ===============  ===============

Both filter lengths gave the same figures. After the fix the port sends few records during the burst,
because the arbiter writes the queue in almost every cycle, and the queue drains afterwards. The
``queueburst`` program written for ``TAPS`` 11 fails on the old RTL and passes on the new one in the same
way.
