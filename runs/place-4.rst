=========================================
place-4: buffering in one minute, not 46
=========================================

Buffering (``repair_design`` in the flow's resize step) took 46 minutes in place-3 and 45 to 51
minutes in the runs before it::

    Took 2757 seconds: repair_design -verbose
    [INFO RSZ-0039] Resized 2341 instances.
    [INFO RSZ-0038] Inserted 5614 buffers in 2651 nets.

Its progress table ran evenly to about 43,000 of 58,538 drivers in under two minutes and then
slowed to seconds a driver. A profile of a scratch session on place-3's globally placed database
(``perf record`` for 40 s) had the whole time in ``sta::ReduceToPi::reducePiDfs`` and
``sta::ReduceToPiElmore::reduceElmoreDfs``, recursing hundreds of levels deep, below
``rsz::RepairDesign::repairNet`` and ``sta::GraphDelayCalc::findDelays``. Only two nets of the
database have over 200 pins:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Driver
   * - scan enable, after its input buffer
     - 10,908
     - port buffer
   * - core_clk ahead of the tree
     - 4,889
     - port

The last drivers that repair visits are the flops. Each flop that it resizes changes a pin of
the clock net, and each new buffer on the scan side changes the enable net, so the timer reduces
a net of thousands of pins again for every such move. Three scratch runs on the same database
tested this:

.. list-table::
   :header-rows: 1

   * - Scratch run
     - Result
   * - enable split over 72 buffers by location first
     - still at driver 52,000 of 58,538 after five minutes
   * - enable split, flops made dont_touch
     - stopped with RSZ-3006, because a dont_touch flop's output cannot be buffered
   * - enable split, flop sizes other than SDFHx1 LVT set dont_use
     - finished in about four minutes at two threads, 7,250 buffers, 1,658 resized

``flow/scan_enable.tcl`` now splits the enable's loads over one buffer for each 15 um square
before buffering, and both placement repairs keep the flops at the size that the scan swap gave
them (``lsg_keep_flop_sizes`` in ``flow/setup.tcl``). The flops can be resized again once the
tree has cut the clock net into small nets. In the release build of commit 70557e9 the step
took 63 seconds::

    lifou_sg scan enable split over 125 buffers
    [INFO RSZ-0039] Resized 1676 instances.
    [INFO RSZ-0038] Inserted 7221 buffers in 2739 nets.
    Took 63 seconds: repair_design -verbose

The slack after setup repair in that build was -92.9 ps against place-3's -60.6 ps on the same
S2 grant path, since flops on the path can no longer be upsized there. That build was stopped
at the clock tree because the scan stitch left two drivers on every scan_out (see cts-2), and
it was started again from global placement at commit 810d6b4.
