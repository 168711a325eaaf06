Hermit-PPU interface
====================

Hermit-PPU takes radar points on one AXI4-Stream port and camera feature maps on four valid/ready ports, and returns painted points on a second AXI4-Stream port. Software configures it and loads the odometry history through a request/acknowledge register port on its own clock. A IEEE 1149.1 TAP controls memory BIST, and scan ports serve the tester. Every number and rule that a testbench needs is given here once. The arithmetic of the painting is in :doc:`specification`, section "Arithmetic".

Top ports
---------

All data ports are on ``core_clk`` unless the table says otherwise. Every input is registered near its pin and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1,000 MHz, shared with the NPU
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - 1
     - ``tck``
     - IEEE 1149.1 TAP, ``tck`` up to 50 MHz
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``radar_tvalid``, ``radar_tready``, ``radar_tlast``
     - in, out, in
     - 1
     - ``core_clk``
     - radar point stream handshake
   * - ``radar_tdata``
     - in
     - 128
     - ``core_clk``
     - one radar point a beat
   * - ``feat0_valid`` .. ``feat3_valid``
     - in
     - 1
     - ``core_clk``
     - feature beat valid, one port per camera
   * - ``feat0_ready`` .. ``feat3_ready``
     - out
     - 1
     - ``core_clk``
     - feature beat accepted
   * - ``feat0_data`` .. ``feat3_data``
     - in
     - 64
     - ``core_clk``
     - one feature pixel, eight INT8 channels
   * - ``feat0_last`` .. ``feat3_last``
     - in
     - 1
     - ``core_clk``
     - last pixel of a map
   * - ``paint_tvalid``, ``paint_tready``, ``paint_tlast``
     - out, in, out
     - 1
     - ``core_clk``
     - painted output handshake
   * - ``paint_tdata``
     - out
     - 256
     - ``core_clk``
     - two painted records a beat
   * - ``csr_req``, ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - register request and write enable
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - register word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 for scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 1 for shift, 0 for capture; takes effect at a phase-counter wrap
   * - ``scan_in``, ``scan_out``
     - in, out
     - 176
     - phase clocks
     - scan chains, ``scan_in[44k+j]`` enters partition k
   * - ``scan_phase``
     - out
     - 1
     - ``core_clk``
     - high in the core cycle in which phase 0 pulses; low outside test mode

Radar points
------------

``radar_`` follows AXI4-Stream: a beat moves in a cycle where ``radar_tvalid`` and ``radar_tready`` are both high. ``radar_tdata`` holds one point:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 19:0
     - x
     - signed, 1/256 m, vehicle frame at capture time (x forward, y left, z up)
   * - 39:20
     - y
     - signed, 1/256 m
   * - 59:40
     - z
     - signed, 1/256 m
   * - 91:60
     - timestamp
     - unsigned, microseconds
   * - 107:92
     - radial velocity
     - signed, 1/256 m/s
   * - 119:108
     - RCS
     - signed, 1/16 dBsm
   * - 127:120
     - flags
     - bit 120 is ``empty``; the others are carried and ignored

``radar_tlast`` ends a radar frame. A frame with no points is one beat with ``radar_tlast`` and ``empty`` set, and that beat carries no point. An ``empty`` beat without ``radar_tlast`` is dropped. The first beat of a frame sets the frame start time T0 to its timestamp, whether it carries a point or not.

Points of a frame are numbered from 0 (the sequence number, 16 bits) in arrival order, and frames are numbered from 0 after reset (8 bits, wrapping). Points with no camera in their mask are counted as accepted and never painted.

Feature maps
------------

Each camera k has its own port ``featk_``. A beat moves in a cycle where ``featk_valid`` and ``featk_ready`` are both high. ``featk_valid`` may fall, and ``featk_data`` and ``featk_last`` change, before a beat is taken. One beat is one pixel of the 60x32 map in raster order (row 0 columns 0 to 59, then row 1), so a map is 1,920 beats. Channel c of the pixel is ``featk_data[8c+7:8c]``, a signed INT8.

``featk_last`` marks beat 1,919. A map ends at the beat with ``featk_last`` or at beat 1,919, whichever comes first. If the two disagree, bit 2 of the partition's ``STATUS`` register is set and the map is taken as it stands (pixels not written keep their old value).

``featk_ready`` is high only while camera k has no complete map. It falls after a map's last beat and rises again when camera k has returned the end-of-frame marker of the frame painted with that map. A map that ends at beat 1,919 without ``featk_last`` is complete only once its last beat has passed the port register, so ``featk_ready`` can stay high for up to 5 cycles more and take up to 5 beats of the next map. Those beats are held in the partition and written after the release, so the next map may follow at once. Maps and radar frames pair in order: map n of camera k paints radar frame n.

Painted output
--------------

``paint_`` follows AXI4-Stream. Each beat holds two records, the first in bits 127:0 and the second in 255:128. A record is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:0
     - channels
     - eight signed INT8, channel c in 8c+7:8c
   * - 79:64
     - sequence
     - the point's sequence number in its frame
   * - 87:80
     - frame
     - frame number
   * - 89:88
     - camera
     - 0 to 3
   * - 91:90
     - passes
     - projection passes used, 1 to 3
   * - 92
     - marker
     - always 0 on ``paint_``
   * - 103:93
     - u
     - landing column in pixels, 0 to 1,919
   * - 113:104
     - v
     - landing row in pixels, 0 to 1,023
   * - 126:114
     - reserved
     - 0
   * - 127
     - valid
     - 1 for a record, 0 for an empty half

A point seen by several cameras gives one record for each camera that paints it. The order of records is free, within a camera and across cameras, and a record is matched to its point by frame and sequence number. All records of frame n leave before any record of frame n+1. ``paint_tlast`` is set on the last beat of each frame. That beat holds the last record with an empty upper half if the frame's record count is odd, and is wholly empty (both valid bits 0) otherwise. A frame that paints nothing is one empty beat with ``paint_tlast``.

Register port
-------------

The port runs on ``reg_clk`` with a four-phase handshake. The requester raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata`` stable. The block performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read. The requester then lowers ``csr_req``, and the block lowers ``csr_ack``. A new request may start once ``csr_ack`` is low. Addresses are word addresses. Unmapped addresses read 0 and ignore writes, and are acknowledged. ``csr_rdata`` is 0 after a write.

An access takes about 12 ``reg_clk`` cycles, because it crosses into the core domain and back. Writes to one register land in the order they are acknowledged.

``CTRL`` and the camera geometry (planes included) may be written only while no frame is in the intake or the pose interpolator, for example after the ``paint_tlast`` beat of the last frame sent and before the next frame's first radar beat. A write at another time gives undefined results for the frames in flight. A read of a counter or status bit returns its value in one cycle of the access. Where else an access and the data path meet, on the partition registers and the odometry history, the outcome is given with those registers below.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x0000
     - ``ID``
     - RO
     - 0x48505055
     - block identifier
   * - 0x0001
     - ``CTRL``
     - RW
     - 0x0000000F
     - bits 3:0 enable cameras 0 to 3 in the field-of-view test
   * - 0x0002
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 frames finished on ``paint_`` (with ``paint_tlast``), bits 15:8 frame number of the intake
   * - 0x0003
     - ``POINTS``
     - RO
     - 0
     - points accepted since reset, wrapping
   * - 0x0004
     - ``ODO_INDEX``
     - RW
     - undefined until written, kept by the core reset
     - bits 5:0 odometry entry to write or load
   * - 0x0005
     - ``ODO_LOAD``
     - WO
     - 
     - any write copies entry ``ODO_INDEX`` into the holding register
   * - 0x0008 to 0x000F
     - ``ODO_DATA0`` to ``ODO_DATA7``
     - RW
     - undefined until written or loaded, kept by the core reset
     - holding register, word w is entry bits 32w+31:32w; a write to ``ODO_DATA7`` stores the whole holding register into entry ``ODO_INDEX`` and then increments ``ODO_INDEX`` (modulo 64)

``POINTS`` and ``STATUS`` bits 15:8 count a point or a frame when the intake starts to process the beat that carries it (for a frame, its ``radar_tlast`` beat). That can be some microseconds after the handshake while the intake waits, for example for the pose interpolator to take a frame start or for room in the staging memory. Once the intake has drained, they match what the port took.

Camera k's geometry is at 0x0100 + 0x20k:

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - reset
     - meaning
   * - 0x00 to 0x08
     - ``EXT_R00`` to ``EXT_R22``
     - 0
     - vehicle-to-camera rotation, row major, signed Q2.14 in bits 15:0
   * - 0x09 to 0x0B
     - ``EXT_T0`` to ``EXT_T2``
     - 0
     - vehicle-to-camera translation, signed, 1/256 m, bits 15:0
   * - 0x0C
     - ``EXPOSURE_OFFSET``
     - 0
     - start of group 0 after T0, signed microseconds, 32 bits
   * - 0x0D
     - ``GROUP_PERIOD``
     - 0
     - time between exposure groups, unsigned microseconds, bits 15:0
   * - 0x10 to 0x13
     - ``PLANE0`` to ``PLANE3``
     - 0
     - field-of-view plane: a in bits 7:0, b in 15:8, c in 23:16, signed Q1.6
   * - 0x14 to 0x17
     - ``PLANE0_D`` to ``PLANE3_D``
     - 0
     - plane offset d, signed 24 bits

All camera registers are RW.

Partition registers
~~~~~~~~~~~~~~~~~~~

Camera k's partition registers are at 0x1000 + 0x100k and are reached over the partition's ``cfg_`` bus.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``FX``
     - RW
     - 0
     - focal length in x, unsigned, 1/16 pixel, bits 15:0
   * - 0x01
     - ``FY``
     - RW
     - 0
     - focal length in y, unsigned, 1/16 pixel, bits 15:0
   * - 0x02
     - ``CX``
     - RW
     - 0
     - principal point x, signed, 1/16 pixel, bits 15:0
   * - 0x03
     - ``CY``
     - RW
     - 0
     - principal point y, signed, 1/16 pixel, bits 15:0
   * - 0x04
     - ``GUESS``
     - RW
     - 64
     - bits 6:0, exposure group of the first pass
   * - 0x08
     - ``PAINTED``
     - RO
     - 0
     - records returned, wrapping
   * - 0x09
     - ``DROPPED``
     - RO
     - 0
     - points dropped behind the camera or outside the image, wrapping
   * - 0x0A
     - ``STATUS``
     - RO, write clears bit 2
     - 0
     - bit 0 map complete, bit 1 pose table complete, bit 2 map length error (sticky, and set when an error meets the clearing write)

A write to ``FX`` to ``GUESS`` while points of camera k are in flight takes effect for the points that start their first pass after it. Software normally writes them between frames.

Odometry history
~~~~~~~~~~~~~~~~

The history has 64 entries of 256 bits. Entry s holds the vehicle pose at the most recent time t with t[15:10] = s and t[9:0] = 0 (one entry every 1,024 us, 65.5 ms in all), and its change over the next 1,024 us. Software must keep every entry that an active frame reads valid.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 23:0, 47:24, 71:48
     - x, y, z
     - signed, 1/256 m, in the odometry frame
   * - 87:72, 103:88
     - cos, sin of yaw
     - signed Q2.14
   * - 119:104, 135:120, 151:136
     - dx, dy, dz
     - change over the slot, signed, 1/256 m
   * - 167:152, 183:168
     - dcos, dsin
     - change over the slot, signed Q2.14
   * - 255:184
     - reserved
     - stored and read back, otherwise ignored

The odometry memory has no write mask, so an entry is written whole from the holding register. An entry that the intake or the pose interpolator reads in the same cycle as a register write is read either wholly before or wholly after the write. Writing an entry that the current frame uses changes the result for points that read it later, which is software's error, not the block's.

Frames, markers and order
-------------------------

The intake numbers the points of a frame, motion-compensates them, tests them against each enabled camera's field of view and writes each point into the 256-entry staging memory with its camera mask. At ``radar_tlast`` it also writes an end-of-frame marker with all four mask bits set. Each camera reads the staging memory with its own pointer and takes only the entries in its mask, so a camera that falls behind stalls the others only when it is 256 entries behind. An entry is freed when every camera in its mask has taken it.

A camera paints the points of frame n only once map n is complete and its pose table holds all 128 poses of frame n. Until then the points, and the marker, wait in its queue. After the marker, and once every earlier point of the frame has left the partition, the camera returns the marker, releases its map and pose table, and raises ``featk_ready`` for map n+1. The pose interpolator writes frame n+1's poses into camera k only after camera k has released frame n's table.

The packer pairs records from the four cameras into beats. After camera k's marker for frame n, the packer takes nothing more from camera k until all four markers of frame n have arrived and the beat with ``paint_tlast`` is queued.

Throughput
----------

A camera starts a projection pass every 3 cycles, so it paints one point every 6 cycles when points converge in two passes and every 9 at three. The staging memory has one port, so the intake's writes and the four cameras' reads share one access a cycle. With h camera hits a point, the four cameras together receive at most h/(1+h) points a cycle (0.6 at h = 1.5), just below their own limit of 4/6.

A 16k-point frame with about 24k hits is painted within 60 us, counted from the last beat of the frame's four feature maps to the transfer of the frame's ``paint_tlast`` beat with ``paint_tready`` held high, when these conditions hold:

- the busiest camera has at most 9,000 hits at two passes (5,800 at three);
- points of different cameras are interleaved in runs shorter than 256 staging entries;
- the frame's first radar beat arrives by the last feature beat, and the radar source offers a beat whenever ``radar_tready`` is high.

A frame sorted by azimuth breaks the second condition and takes longer. The 60 us figure is not promised for it.

Resets
------

Each reset asserts asynchronously and is released into its domain through a two-flop synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - clears the intake, staging, dispatcher, pose interpolator, packer, all four cameras, the top and partition registers (except ``ODO_INDEX`` and the odometry holding register) and the core side of the register port. Frame and sequence numbers restart at 0. Memory contents are kept but are no longer valid, except the odometry history, which software may keep. A BIST run stops, its status clears and the memories return to the function, and if the enable and start bits are still set when the reset ends, the run starts again.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - clears the register side of the register port; ``csr_ack`` falls
   * - ``trst_n``
     - 20 ns, with or without ``tck``
     - puts the TAP in Test-Logic-Reset with IDCODE selected and clears the BIST enable and start registers; a BIST run stops within 5 ``core_clk`` cycles and the memories return to the function. It must be asserted at power-up, before the function is used, because the block has no power-on reset and a BIST enable bit left set hands the memories to the BIST.

While ``core_rst_n`` is low, and for 8 ``core_clk`` cycles after its release, ``radar_tready`` and every ``featk_ready`` are low and ``paint_tvalid`` is low. A register request that arrives then, or that the core domain has not yet taken when ``core_rst_n`` asserts, is held and completed after the core reset ends. An access that the core domain has already taken is acknowledged and never executed again, so it has taken effect once or not at all, and a read then returns its value or 0. A write to ``ODO_DATA7`` taken in this way can land in the holding register without being stored. The core reset keeps ``ODO_INDEX`` and the holding register, as it keeps the history, so a store after the reset goes to the entry that software addressed before it. While ``reg_rst_n`` is low ``csr_ack`` is low and requests are ignored. A write that the core domain has already taken when ``reg_rst_n`` asserts is completed, and one that it has not is dropped; it is never applied in part. After ``reg_rst_n`` ends, the first request is taken once the core side of any earlier access has finished. The first access may start in the first ``reg_clk`` cycle after the release. The resets may be applied alone or together, in any order.

Memory BIST and the TAP
-----------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1C0DE03F
   * - ``MBIST_PROGRAM``
     - 0100
     - 192 bits, eight march elements of 24 bits, element 0 in bits 23:0
   * - ``MBIST_CONTROL``
     - 0101
     - 8 bits: bit 0 BIST enable, bit 1 start, bits 3:2 data background
   * - ``MBIST_STATUS``
     - 0110
     - 32 bits: bit 0 done, bit 1 fail, bits 7:2 failing memory, bits 15:8 address, bits 18:16 element
   * - ``BYPASS``
     - 1111
     - 1 bit

Every other code selects ``BYPASS``. Every data register shifts bit 0 first. A march element has bit 0 valid, bit 1 address order (0 up, 1 down), bits 4:2 operation count less one, and from bit 5 up to eight operations of 2 bits each, first operation lowest. In each operation the lower bit is the write flag and the upper bit the data polarity. Bits 23:21 are ignored. The elements run in order until the first invalid one. Each element sweeps addresses 0 to 255, up or down, with all its operations at each address, one operation a core cycle. A run starts when a write leaves the start and enable bits both 1 after they were not both 1, unless a run is in progress, so the two may be set in one write and a second write of start 1 starts nothing. The BIST engine broadcasts its first command at most 6 core cycles after the rising ``tck`` edge that leaves the Update-DR of that write, and loading each later element, and the invalid one that ends the program, takes one cycle more. The done bit rises when the last element has finished on every memory. Memories are numbered 0 to 2 at the top (radar staging, odometry, painted staging) and 3 + 11k to 13 + 11k for camera k (feature banks 0 to 7, then pose table 0 to 2). The failing memory is the lowest-numbered one that failed.

While the BIST enable bit is set the memories belong to the BIST, and the data path must be idle. Painting results during a BIST run are undefined.

Scan
----

``test_mode`` selects the test clocks. Scan enable takes effect only when the phase counter wraps, and the counter's phase is shown on ``scan_phase``. In shift, gate k passes one core pulse in four, at counter value k, and ``scan_in`` is sampled on phase k and ``scan_out`` launched on phase 0. Chain j of camera k runs from ``scan_in[44k+j]`` through camera k and then through a segment of the top to ``scan_out[44k+j]``. Scan flops have an inverting output, so a chain inverts its data an odd or even number of times as :doc:`specification` lists. When ``scan_en`` changes, all four gates stay closed for two counter rounds around the change. The clock controller samples ``scan_en`` at every ``core_clk`` edge in test mode and acts on it only at a wrap, so a change must meet the setup and hold of a ``core_clk`` input. Outside test mode, with ``scan_en`` low, nothing reads ``scan_in``: its only loads are the scan inputs of scan flops, which select their functional data, so the functional and BIST modes time no setup from it and keep its hold check.

In test mode the register port and the TAP run on phase 0: the tester drives ``csr_req``, ``csr_we``, ``csr_addr``, ``csr_wdata``, ``tms`` and ``tdi`` and samples ``csr_ack``, ``csr_rdata`` and ``tdo`` on phase 0, and holds ``trst_n`` low for as long as ``test_mode`` is 1, so that the TAP stays in Test-Logic-Reset. Test mode bypasses the core and register reset synchronizers, so the tester also holds ``core_rst_n`` and ``reg_rst_n`` high while ``test_mode`` is 1. The block is reset in the functional mode before ``test_mode`` rises. The registers that ``trst_n`` resets (state, instruction, BIST enable and start, and ``tdo``) are on no scan chain; the TAP's other registers are scanned on phase 0. The other registers that are on no chain are the clock controller, the partitions' reset pipes, the first stage of each synchronizer and every other asynchronously reset register, as the floorplan document lists them (section "Clocks and modes"). Memory BIST runs in the functional mode.

Details
-------

These rules settle cases that the sections above leave open. The testbench and the reference model follow them.

- An ``empty`` beat without ``radar_tlast`` is dropped even when it would be a frame's first beat, so it neither starts a frame nor sets T0.
- A point whose mask is 0000 takes a sequence number and counts in ``POINTS``. Empty beats do neither.
- The empty half of a ``paint_`` beat is all zeros. Reserved record bits are 0.
- Register bits above a register's width read 0. ``ODO_INDEX`` ignores written bits above bit 5. A read of ``ODO_LOAD`` returns 0.
- The acknowledge of an ``ODO_LOAD`` write comes after the holding register is loaded, so a read of ``ODO_DATA`` that follows sees the loaded entry.
- A BIST run clears the status when it starts, and the done bit rises 32 core cycles after the last command or, when an invalid element ends the program, after that element's load. While the enable bit is set, writes to ``MBIST_PROGRAM`` and the background are ignored.
- ``paint_tdata`` and the ``featk_`` data registers have no reset, so their values are undefined while the matching valid is low. ``paint_tlast`` is low whenever ``paint_tvalid`` is low, except in the first cycle of a core reset.
- Each top unit leaves reset 2 ``core_clk`` cycles after the core reset's synchronizer releases, and always at least one cycle before anything can send to it. The 16-cycle minimum core reset covers the deepest reset pipe.
- Memory contents survive a core reset and the hand-over between the function and the BIST, so a march that starts with a read compares whatever the memory holds. Clearing the enable bit during a run stops it, and what it has written stays written.
- Feature memory 2b+h of camera k (number 3 + 11k + 2b + h) holds words 256h to 256h+255 of bank b.
- ``radar_tready`` and every ``featk_ready`` fall as soon as ``core_rst_n`` asserts, so no beat moves at the next edge. ``paint_tvalid`` falls at the first ``core_clk`` edge after the assertion, and ``csr_ack`` at the first ``reg_clk`` edge after ``reg_rst_n`` asserts, because their registers have synchronous resets. ``tdo`` falls as soon as ``trst_n`` asserts. The clock controller's scan enable clears as soon as the core reset asserts, so that scan flops take their reset values at the first ``core_clk`` edge. Inside the block, a partition's handshake outputs fall at the second edge of its clock, because the partition registers its reset at the pin.
- A camera's ``pose_ready`` reaches the pose interpolator through two registers, so after group 127 the interpolator waits to see it low, and then high again, before it writes the next frame's table.
- A change of ``FX``, ``FY``, ``CX`` or ``CY`` holds new points at the projection loop until the loop has drained, and then takes effect. ``GUESS`` is sampled as each point enters the loop.
- A point dropped behind the camera or outside the image gives no record.
- A change of ``scan_en`` takes effect 12 to 16 core cycles after it is sampled: the round in progress ends in the old mode, then come the closed round, the change at a counter wrap, and the second closed round.
- ``scan_phase`` marks counter value 0 in test mode, closed rounds included.
