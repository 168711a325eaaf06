Paint latency at three passes
=============================

The interface document's Throughput section promised 60 us from the last feature beat to the
``paint_tlast`` transfer for a 16k-point frame of about 24k hits when the busiest camera has at most
6,000 hits at three passes. We measured that condition at its worst and it does not hold, so the
section now gives 5,800 hits at three passes. The RTL and the committed testbench did not change.

Measurement
-----------

The frames were written by a scratch generator built on ``refmodel/make_cases.py`` and run on a
scratch copy of the testbench, neither committed. The generator places four cameras at yaw 0, -90,
180 and 90 degrees with focal length 500 pixels (FX = FY = 8000), field-of-view planes 60 degrees to
each side, GUESS 0, GROUP_PERIOD 32 us and EXPOSURE_OFFSET 0, on a vehicle at 33 m/s that climbs at
6 m/s. Every point sits in one group at the frame start and crosses into the next one by that
group's exposure time, so each camera that sees it paints it after exactly three passes, which the
model confirms for every record. A frame has 16,384 points. With n hits a camera, each camera sees
16,384/2 - n points alone and each neighbouring pair n - 4,096, so all four cameras carry n hits.
The mask of each point is drawn at random, which keeps every camera's runs short (the longest run
of points without a given camera is 16 to 30 points).

The testbench copy adds two things to the ``workload`` test: camera 3's map starts 2 cycles after
the others, and the radar frame is first offered 3 cycles before that last feature beat (cycle
11,773 against 11,776), then at every cycle with ``radar_tready`` high. The figure is the
testbench's own ``paint_latency_ns``, with ``paint_tready`` held high, and every record is checked
against the model. The same build reads 43,558 ns on the committed ``workload`` case, as sign-off's
bench does.

.. list-table::
   :header-rows: 1

   * - hits a camera, all at three passes
     - random orders
     - latency (ns)
   * - 6,000
     - 2
     - 59,716 and **60,498**
   * - 5,900
     - 6
     - 58,836 to 59,195
   * - 5,800
     - 15
     - 57,926 to 58,471

Cause
-----

No camera can start before its pose table is written, and the pose interpolator starts from the
frame's first radar beat. A camera then paints one record every 9 cycles at three passes. The best
order at 5,800 hits (57,926 ns) is 5.73 us more than 5,800 records at 9 cycles, so 6,000 records end
near 59.7 us even in a good order. With all four
cameras at their limit the 256-entry staging memory stays full, and in some orders a camera holds
entries that the others wait for. The order that missed lost 782 ns against the best order, while
the worst loss at 5,800 hits was 545 ns. At 5,800 hits the worst order still leaves 1,529 ns.

Not measured
------------

Only this geometry and these orders were run. Frames that mix two- and three-pass points were not
measured against the three-pass figure, and the two-pass figure was not measured again.
