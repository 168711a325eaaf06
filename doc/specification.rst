Hermit-PPU specification
========================

Hermit-PPU paints radar points with camera features. Every radar point is moved into the vehicle frame at frame start, sent to each camera partition whose camera sees it, projected into that camera's image with the pose of the exposure group it lands in, and given the bilinear blend of the eight INT8 feature channels around it. The block runs on ASAP7 at 1,000 MHz at SS (0.63 V, 100 C). It is built as four identical hardened partitions, ``camera_partition`` (instances ``u_camera0`` to ``u_camera3``), around the top ``hermit_ppu``. Ports and registers are in :doc:`interface`.

Units
-----

Top:

- Radar intake. Numbers the points, moves each by its timestamp into the frame-start vehicle frame, tests it against each camera's field of view and writes it into the 256x128 staging memory with a 4-bit camera mask. At ``radar_tlast`` it writes an end-of-frame marker with all mask bits set.
- Dispatcher. One read pointer per camera over the staging memory. A camera's pointer skips entries outside its mask. An entry is free when every camera in its mask has taken it.
- Pose interpolator. For each frame and each camera, interpolates the vehicle pose at the start of each of the 128 exposure groups, composes it with the camera's extrinsics and writes the 192-bit pose into the partition's pose table.
- Packer. Pairs records from the four return buses into 256-bit beats, stages them in a 64x256 memory and drives ``paint_``.
- Register port, with a four-phase crossing into the core domain and the ``cfg_`` bus to the partitions.
- Test: clock and mode control, the TAP and the memory BIST engine.

Partition:

- Feature intake into four row/column-parity banks of two 256x64 memories each. Pixel (r, c) goes to bank 2(r mod 2) + (c mod 2) at address 30(r div 2) + (c div 2). Addresses 0 to 255 are in the bank's first memory and 256 to 479 in its second.
- Pose table: three 128x64 memories. Pose bits 63:0 are in the first, 127:64 in the second and 191:128 in the third.
- Point queue and projection loop. A pass starts every 3 cycles and takes at most 18 cycles from the group guess to the registered new group, pose read included. Passes that re-enter have priority over new points.
- Bilinear gather: one read of the four banks per point, then ``LANES`` multiply-accumulate lanes, 32/``LANES`` cycles a point.
- Return queue to the ``ret_`` bus, and the registers behind ``cfg_``.

Arithmetic
----------

All values are integers. ``a >>> k`` is an arithmetic shift right (floor division by 2^k). ``satN(a)`` clamps a to the signed N-bit range. ``clamp(a, lo, hi)`` clamps to [lo, hi]. The reference model in ``refmodel/`` follows this section bit for bit.

Interpolation
~~~~~~~~~~~~~

For a time T (32-bit microseconds), the slot is s = T[15:10] and the fraction f = T[9:0]. With entry s of the odometry history:

- ``x(T) = x + ((dx * f) >>> 10)``, and y, z alike (26-bit results);
- ``c(T) = sat16(cos + ((dcos * f) >>> 10))``, ``s(T) = sat16(sin + ((dsin * f) >>> 10))``.

The frame-start pose (x0, y0, z0, c0, s0) is the interpolation at T0, the timestamp of the frame's first beat.

Motion compensation
~~~~~~~~~~~~~~~~~~~

A point (px, py, pz) with timestamp ts, with (xi, yi, zi, ci, si) interpolated at ts:

- ``cr = sat16((c0*ci + s0*si) >>> 14)``, ``sr = sat16((c0*si - s0*ci) >>> 14)``
- ``dx = sat20(xi - x0)``, ``dy = sat20(yi - y0)``, ``dz = sat20(zi - z0)``
- ``tx = sat20((c0*dx + s0*dy) >>> 14)``, ``ty = sat20((c0*dy - s0*dx) >>> 14)``
- ``qx = sat20(((cr*px - sr*py) >>> 14) + tx)``
- ``qy = sat20(((sr*px + cr*py) >>> 14) + ty)``
- ``qz = sat20(pz + dz)``

(qx, qy, qz) is the point in the frame-start vehicle frame, as staged.

Field-of-view test
~~~~~~~~~~~~~~~~~~

Camera k sees the point when it is enabled in ``CTRL`` and, for each of its four planes j, ``a*qx + b*qy + c*qz + d >= 0`` with the plane's signed a, b, c (8 bits) and d (24 bits). Software folds the margin into d.

Pose
~~~~

For camera k and group g (0 to 127), with extrinsics e (Q2.14) and t_ext:

- ``T = T0 + EXPOSURE_OFFSET + g * GROUP_PERIOD``, modulo 2^32
- (xT, yT, zT, cT, sT) interpolated at T
- ``cr = sat16((c0*cT + s0*sT) >>> 14)``, ``sr = sat16((s0*cT - c0*sT) >>> 14)``
- ``dx = sat20(x0 - xT)``, ``dy = sat20(y0 - yT)``, ``dz = sat20(z0 - zT)``
- ``ux = sat20((cT*dx + sT*dy) >>> 14)``, ``uy = sat20((cT*dy - sT*dx) >>> 14)``, ``uz = dz``
- for each row i: ``R[i][0] = sat16((e[i][0]*cr + e[i][1]*sr) >>> 14)``, ``R[i][1] = sat16((e[i][1]*cr - e[i][0]*sr) >>> 14)``, ``R[i][2] = e[i][2]``
- ``t[i] = sat16(((e[i][0]*ux + e[i][1]*uy + e[i][2]*uz) >>> 14) + t_ext[i])``

The pose word holds R[0][0], R[0][1], R[0][2], R[1][0], ..., R[2][2], t[0], t[1], t[2], 16 bits each from bit 0.

Projection pass
~~~~~~~~~~~~~~~

A pass takes the staged point (x, y, z) and the pose of its guessed group g:

- ``X = sat24(((R[0][0]*x + R[0][1]*y + R[0][2]*z) >>> 14) + t[0])``, Y and Z alike with rows 1 and 2.
- If Z < 128 (0.5 m) the point is behind the camera: it is dropped at once and counted in ``DROPPED``.
- Reciprocal. n is the position of Z's leading one (7 to 22). ``M = Z >> (n-15)`` for n >= 15, else ``Z << (15-n)``, so 2^15 <= M < 2^16. With i = M[14:8], the seed is ``S = floor(2^31 / (2^15 + 256*i + 128))``. Then ``E = 2^32 - M*S`` and ``W = (S*E) >> 31``.
- ``qu = sat20((X*W) >>> n)``, ``qv = sat20((Y*W) >>> n)``
- ``u = sat16(CX + ((FX*qu) >>> 16))``, ``v = sat16(CY + ((FY*qv) >>> 16))``, in 1/16 pixel.
- The new group is ``clamp((v >>> 4) >>> 3, 0, 127)``.

The first pass uses ``GUESS``. A pass whose new group equals its guess ends the loop, and so does the third pass. Otherwise the next pass uses the new group. After the last pass the point is painted if 0 <= u < 30,720 and 0 <= v < 16,384, and dropped and counted otherwise. A painted record carries u >> 4, v >> 4 and the number of passes.

Bilinear gather
~~~~~~~~~~~~~~~

- ``gx = u - 256``, ``gy = v - 256``
- ``c0 = gx >>> 9``, ``r0 = gy >>> 9``, ``wx = (gx >> 1) mod 256``, ``wy = (gy >> 1) mod 256``
- columns ``cA = clamp(c0, 0, 59)``, ``cB = clamp(c0+1, 0, 59)``; rows ``rA = clamp(r0, 0, 31)``, ``rB = clamp(r0+1, 0, 31)``
- ``w00 = ((256-wx)*(256-wy)) >> 8``, ``w01 = (wx*(256-wy)) >> 8``, ``w10 = ((256-wx)*wy) >> 8``, ``w11 = (wx*wy) >> 8``
- for each channel: ``acc = w00*F(rA,cA) + w01*F(rA,cB) + w10*F(rB,cA) + w11*F(rB,cB)`` and ``out = sat8((acc + 128) >>> 8)``

A neighbour beyond the map's edge is clamped to the edge pixel, so no bank address exceeds 479.

Partition ports
---------------

Every partition port is registered inside the partition, within a few microns of its pin, and again in the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - the partition's clock (``core_clk`` in func and mbist, its phase clock in test) and its reset, synchronous to ``clk``
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 44
     - scan chains (outputs tied low in the RTL; the chains are stitched in the layout)
   * - ``feat_valid``, ``feat_ready``, ``feat_last``, ``feat_data``
     - in, out, in, in
     - 1, 1, 1, 64
     - feature beats
   * - ``point_valid``, ``point_ready``, ``point_data``
     - in, out, in
     - 1, 1, 128
     - staging words from the dispatcher
   * - ``ret_valid``, ``ret_ready``, ``ret_data``
     - out, in, out
     - 1, 1, 128
     - records and markers to the packer
   * - ``pose_valid``, ``pose_addr``, ``pose_data``
     - in
     - 1, 7, 192
     - pose table writes
   * - ``pose_ready``
     - out
     - 1
     - the pose table is released and may be written
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - register request, one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - register answer, one cycle
   * - ``mbist_enable``, ``mbist_command``
     - in
     - 1, 17
     - BIST ownership of the memories and the broadcast command
   * - ``mbist_status``
     - out
     - 16
     - BIST result of the partition

Buses between the spine and the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``feat_``, ``point_`` and ``ret_`` inside the block use a registered handshake. A beat moves in every cycle in which ``valid`` is high. The receiver raises ``ready`` only while it has room for at least 6 more beats, and the sender asserts ``valid`` only in cycles that follow, by its own register, a cycle with ``ready`` high. With a port register and a spine register on each side, up to 5 beats can arrive after the receiver's decision, so nothing is lost. The partition registers ``rst_n`` at its pin, so it takes no transfer in the first cycle after ``rst_n`` rises, and the spine sends none then. Beats in flight when ``rst_n`` falls are lost. The spine is reset with the partition, so neither side waits for them.

``pose_`` writes are accepted in every cycle. The top writes groups 0 to 127 in order, and the write of group 127 completes the table. The top writes only while ``pose_ready`` is high, and ``pose_ready`` falls when group 127 is written.

A ``cfg_`` request is one cycle of ``cfg_valid``. The partition answers with one cycle of ``cfg_ack`` and ``cfg_rdata`` (0 after a write) within 4 cycles. Only one request is outstanding.

A staging word on ``point_data`` has x, y, z in bits 59:0 as in ``radar_tdata``, the sequence number in 75:60, the frame number in 83:76, the camera mask in 87:84, velocity in 103:88, RCS in 115:104, flags in 123:116 and the marker flag in bit 124. A marker carries only the frame number. Records on ``ret_data`` are as on ``paint_``, with the camera field 0 and bit 92 set on a marker, which carries only the frame number. The packer fills in the camera.

BIST command and status
~~~~~~~~~~~~~~~~~~~~~~~

``mbist_command`` is broadcast to every memory collar, one command a cycle: bit 0 valid, bit 1 write, bits 9:2 address, bit 10 data polarity, bits 12:11 data background (0 solid, 1 checkerboard, 2 column stripe, 3 row stripe), bits 15:13 element and bit 16 clear, which acts whatever bit 0 is. Bit b of the background pattern at address a is 0 for solid, (a[0] xor b[0]) for checkerboard, b[0] for column stripe and a[0] for row stripe, and the polarity inverts it. A collar ignores addresses at or beyond its memory's depth. It compares each read in the cycle after the read's data arrives and keeps the first failure until a clear. ``mbist_status`` gives bit 0 fail, bits 8:1 the address, bits 11:9 the element and bits 15:12 the lowest failing memory (0 to 10 in the order of :doc:`interface`).

Sizing
------

``LANES`` is 8. The throughput needs at least 6 lanes, and 32 products must divide evenly, so 8 is the smallest setting that serves and the one nearest the partition's estimate of 24,000 cells. The first synthesis gave 38,402 cells for the partition, of which the projection loop is about 17,700, the eleven BIST collars about 3,850 and the gather about 4,000. The top synthesized to 78,408 cells at first and to 88,775 once its units were pipelined for placed timing (commit 0b18056). Its radar intake, which moves and tests one point every two cycles, is about 37,600 of them and the pose interpolator about 17,300. Their wide sums are carry-save or split into registered 8 to 9 bit blocks, because the synthesized adders ripple at about 38 ps a bit at SS. Both units are far above the requirements' estimates, and no function was removed to come nearer to them.

Scan uses 44 chains in each partition, so that a whole chain (about 146 partition flops and 72 top flops) stays under 250 flops and all chains stay within 5% of each other.
