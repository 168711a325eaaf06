"""Checks of the reference model against hand-worked values and floating-point geometry."""

import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hermit_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
Q14 = 16384
METRE = 256

# Front camera, 2 m ahead of the origin and 1.5 m up, looking along x
FRONT_ROTATION = ((0, -Q14, 0), (0, 0, -Q14), (Q14, 0, 0))
FRONT_TRANSLATION = (0, 384, -512)
FRONT_INTRINSICS = model.Intrinsics(fx=16000, fy=16000, cx=15360, cy=8192)


def still_entry(x=0, y=0, z=0, cos=Q14, sin=0):
    return model.OdometryEntry(x, y, z, cos, sin, 0, 0, 0, 0, 0)


def front_geometry(offset=0, period=100):
    return model.CameraGeometry(rotation=FRONT_ROTATION, translation=FRONT_TRANSLATION,
                                exposure_offset=offset, group_period=period, planes=())


# Reciprocal

def test_reciprocal_hand_worked():
    # Z = 128: n = 7, M = 32768, i = 0, S = floor(2^31 / 32896) = 65280,
    # E = 2^32 - 32768 * 65280 = 2155872256, W = floor(65280 * E / 2^31) = 65535
    assert model.reciprocal(128) == (7, 65535)
    # Z = 2560 (10 m): n = 11, M = 40960, i = 32, S = 52265, E = 2154192896, W = 52428
    assert model.reciprocal(2560) == (11, 52428)
    # Z = 100000: n = 16, M = 50000, i = 67, S = 42908, E = 2149567296, W = 42949
    assert model.reciprocal(100000) == (16, 42949)


def test_reciprocal_error_over_every_mantissa():
    # One Newton step from the 7-bit seed stays below the exact value and within 2^-14 of it
    for mantissa in range(1 << 15, 1 << 16):
        lead, value = model.reciprocal(mantissa)
        exact = (1 << 31) / mantissa
        assert lead == 15
        assert value <= exact
        assert (exact - value) / exact < 2 ** -14
        assert value < 1 << 16


def test_reciprocal_over_depth_range():
    for depth in list(range(128, 4096)) + [(1 << 23) - 1, 1 << 22, 1 << 15, (1 << 15) - 1]:
        lead, value = model.reciprocal(depth)
        assert 7 <= lead <= 22
        exact = 2 ** (16 + lead) / depth
        assert abs(exact - value) / exact < 2 ** -14


# Interpolation and motion compensation

def test_interpolation_floors_and_saturates():
    entry = model.OdometryEntry(1000, -50, 7, 16380, 0, 512, -3, 0, 100, 0)
    history = [entry] * 64
    pose = model.interpolate(history, (5 << 10) | 512)
    assert (pose.x, pose.y, pose.z) == (1256, -52, 7)
    assert pose.cos == 16430
    pose = model.interpolate(history, (5 << 10) | 1)
    assert pose.y == -51
    saturating = model.OdometryEntry(0, 0, 0, 32760, -32760, 0, 0, 0, 30000, -30000)
    pose = model.interpolate([saturating] * 64, 1023)
    assert (pose.cos, pose.sin) == (32767, -32768)


def test_interpolation_uses_slot_bits_only():
    history = [still_entry(x=slot) for slot in range(64)]
    assert model.interpolate(history, 0x0001_0000 + (7 << 10) + 3).x == 7
    assert model.interpolate(history, 0xFFFF_FC00).x == 63


def float_compensate(point, capture, start):
    """Point seen at the capture pose, expressed in the frame-start vehicle frame, in metres."""
    (xi, yi, zi, yaw_i), (x0, y0, z0, yaw_0) = capture, start
    world_x = xi + math.cos(yaw_i) * point[0] - math.sin(yaw_i) * point[1]
    world_y = yi + math.sin(yaw_i) * point[0] + math.cos(yaw_i) * point[1]
    dx, dy = world_x - x0, world_y - y0
    return (math.cos(yaw_0) * dx + math.sin(yaw_0) * dy,
            -math.sin(yaw_0) * dx + math.cos(yaw_0) * dy,
            point[2] + zi - z0)


def entry_at(x, y, z, yaw):
    return still_entry(round(METRE * x), round(METRE * y), round(METRE * z),
                       round(Q14 * math.cos(yaw)), round(Q14 * math.sin(yaw)))


def test_motion_compensation_against_float():
    rng = random.Random(5)
    for _ in range(300):
        start = (rng.uniform(-900, 900), rng.uniform(-900, 900), rng.uniform(-20, 20), rng.uniform(-3.1, 3.1))
        capture = (start[0] + rng.uniform(-1.5, 1.5), start[1] + rng.uniform(-1.5, 1.5),
                   start[2] + rng.uniform(-0.3, 0.3), start[3] + rng.uniform(-0.05, 0.05))
        point = (rng.uniform(-150, 150), rng.uniform(-150, 150), rng.uniform(-3, 5))
        fixed = tuple(round(METRE * value) for value in point)
        staged = model.compensate(fixed, model.interpolate([entry_at(*capture)] * 64, 0),
                                  model.interpolate([entry_at(*start)] * 64, 0))
        expected = float_compensate([value / METRE for value in fixed], capture, start)
        for got, want in zip(staged, expected):
            # Q2.14 rounding of cos and sin gives about 1e-4 of the range, plus a few steps of rounding
            assert abs(got / METRE - want) < 2e-4 * math.hypot(*point[:2]) + 0.02


def test_motion_compensation_hand_worked():
    # The vehicle has turned left by 90 degrees and moved 1 m to the frame-start left, and 10/256 m up.
    # A point 4 m ahead of it at capture lies 5 m to the left of the frame-start vehicle.
    start = model.VehiclePose(0, 0, 0, Q14, 0)
    capture = model.VehiclePose(0, 256, 10, 0, Q14)
    assert model.compensate((1024, 0, 100), capture, start) == (0, 1280, 110)
    # Also 2 m to its left: 2 m back along the frame-start x
    assert model.compensate((1024, 512, 0), capture, start) == (-512, 1280, 10)


# Pose

def test_pose_still_vehicle_is_extrinsics():
    history = [still_entry(x=5000, y=-7000, z=300)] * 64
    start = model.interpolate(history, 0)
    pose = model.camera_pose(history, 0, start, front_geometry(), 64)
    assert pose.rotation == FRONT_ROTATION
    assert pose.translation == FRONT_TRANSLATION


def test_pose_hand_worked_turn():
    # Frame start: yaw 0 at the origin. Group time: yaw 0.1 rad, 1 m further along x.
    # cT = 16302, sT = 1636, so cr = 16302, sr = -1636. Row 0 of E is (0, -1, 0), giving
    # R[0] = (1636, -16302, 0). dx = -256 gives ux = floor(-254.7) = -255, uy = floor(25.6) = 25,
    # so t[0] = -uy + 0 = -25, t[1] = -uz + 384 = 384 and t[2] = ux - 512 = -767.
    start_entry = still_entry()
    turned = still_entry(x=256, cos=16302, sin=1636)
    history = [start_entry] + [turned] * 63
    start = model.interpolate(history, 0)
    geometry = front_geometry(offset=1024, period=0)
    pose = model.camera_pose(history, 0, start, geometry, 10)
    assert pose.rotation[0] == (1636, -16302, 0)
    assert pose.rotation[1] == (0, 0, -Q14)
    assert pose.rotation[2] == (16302, 1636, 0)
    assert pose.translation == (-25, 384, -767)
    assert model.Pose.from_word(pose.word()) == pose


def test_pose_against_float():
    rng = random.Random(9)
    for _ in range(100):
        yaw0 = rng.uniform(-3, 3)
        start_xyz = (rng.uniform(-500, 500), rng.uniform(-500, 500), rng.uniform(-5, 5))
        yaw_t = yaw0 + rng.uniform(-0.03, 0.03)
        at_xyz = tuple(value + rng.uniform(-0.6, 0.6) for value in start_xyz)
        history = [entry_at(*start_xyz, yaw0)] + [entry_at(*at_xyz, yaw_t)] * 63
        start = model.interpolate(history, 0)
        pose = model.camera_pose(history, 0, start, front_geometry(offset=2048, period=0), 0)
        # Float: frame-start vehicle frame to the camera at the group time
        angle = yaw0 - yaw_t
        for row in range(3):
            e = [value / Q14 for value in FRONT_ROTATION[row]]
            want = (e[0] * math.cos(angle) + e[1] * math.sin(angle),
                    e[1] * math.cos(angle) - e[0] * math.sin(angle))
            assert abs(pose.rotation[row][0] / Q14 - want[0]) < 3e-4
            assert abs(pose.rotation[row][1] / Q14 - want[1]) < 3e-4
        dx = (start.x - history[1].x) / METRE
        dy = (start.y - history[1].y) / METRE
        ux = math.cos(yaw_t) * dx + math.sin(yaw_t) * dy
        uy = math.cos(yaw_t) * dy - math.sin(yaw_t) * dx
        uz = (start.z - history[1].z) / METRE
        want_t = (-uy, -uz + 1.5, ux - 2.0)
        for got, want in zip(pose.translation, want_t):
            assert abs(got / METRE - want) < 0.012


# Projection

def still_poses():
    history = [still_entry()] * 64
    return model.pose_table(history, 0, model.interpolate(history, 0), front_geometry())


def test_projection_hand_worked():
    # Point 12 m ahead, 1 m left, 2 m up: camera X = -1 m, Y = -0.5 m, Z = 10 m.
    # u = 960 - 100 = 860 px, v = 512 - 50 = 462 px, group 57, so two passes.
    poses = still_poses()
    point = (12 * METRE, 1 * METRE, 2 * METRE)
    first = model.projection_pass(point, poses[64], FRONT_INTRINSICS)
    assert (first.x, first.y, first.z) == (-256, -128, 2560)
    assert first.u == 13760 - 1
    assert first.v == 7392 - 1
    assert first.group == 57
    result = model.project(point, poses, FRONT_INTRINSICS)
    assert result.painted and result.passes == 2 and result.groups == (64, 57, 57)


def test_projection_against_float_pinhole():
    poses = still_poses()
    rng = random.Random(3)
    for _ in range(2000):
        depth = rng.uniform(0.6, 150.0)
        point_m = (2.0 + depth, rng.uniform(-1, 1) * 0.95 * depth, 1.5 + rng.uniform(-0.5, 0.5) * depth)
        point = tuple(round(METRE * value) for value in point_m)
        result = model.projection_pass(point, poses[0], FRONT_INTRINSICS)
        x, y, z = -point[1] / METRE, -(point[2] / METRE - 1.5), point[0] / METRE - 2.0
        u = 960 + 1000 * x / z
        v = 512 + 1000 * y / z
        if abs(x / z) >= 7.9 or abs(y / z) >= 7.9:
            continue
        # Truncations of X, the reciprocal and the focal product: at most a few 1/16 pixel
        assert abs(result.u / 16 - u) < 0.25 + 4e-5 * abs(u - 960)
        assert abs(result.v / 16 - v) < 0.25 + 4e-5 * abs(v - 512)


def test_projection_depth_limit():
    poses = still_poses()
    assert model.projection_pass((2 * METRE + 127, 0, 384), poses[0], FRONT_INTRINSICS).behind
    in_front = model.projection_pass((2 * METRE + 128, 0, 384), poses[0], FRONT_INTRINSICS)
    assert not in_front.behind and in_front.u == 15360 and in_front.v == 8192
    assert model.project((METRE, 0, 384), poses, FRONT_INTRINSICS).behind


def test_projection_group_clamps_and_outside_drop():
    poses = still_poses()
    # 11.5 m below the camera at 5 m: v saturates at 32,767, the group clamps to 127, dropped
    low = model.project((2 * METRE + 1280, 0, -2560), poses, FRONT_INTRINSICS)
    assert low.v == 32767
    assert low.groups[1] == 127 and not low.painted
    # Above the image: group clamps to 0
    high = model.project((2 * METRE + 1280, 0, 384 + 1000), poses, FRONT_INTRINSICS)
    assert high.groups[1] == 0 and not high.painted


def test_three_passes_end_the_loop():
    # Poses that move the landing row by 8 rows a group keep the row moving, so the loop stops at three
    poses = []
    for group in range(model.POSE_GROUPS):
        poses.append(model.Pose(rotation=FRONT_ROTATION, translation=(0, 384 - 6 * group, -512)))
    result = model.project((12 * METRE, 0, 384), poses, FRONT_INTRINSICS)
    assert result.passes == 3
    assert len(set(result.groups)) == 4


# Bilinear gather

def constant_map(value):
    word = 0
    for channel in range(8):
        word |= (value & 0xFF) << (8 * channel)
    return [word] * model.MAP_PIXELS


def float_gather(u, v, feature_map, channel):
    gx = (u / 16 - 16) / 32
    gy = (v / 16 - 16) / 32
    column, row = math.floor(gx), math.floor(gy)
    fx, fy = gx - column, gy - row
    total = 0.0
    for dr, weight_r in ((0, 1 - fy), (1, fy)):
        for dc, weight_c in ((0, 1 - fx), (1, fx)):
            r = min(max(row + dr, 0), 31)
            c = min(max(column + dc, 0), 59)
            total += weight_r * weight_c * model.pixel_channels(feature_map[r * 60 + c])[channel]
    return total


def test_gather_top_left_corner_hand_worked():
    # u = 5 px, v = 3 px: gx = -176, gy = -208, so c0 = r0 = -1 and every neighbour clamps to (0, 0).
    # wx = 168, wy = 152, weights 35, 68, 52, 99 (sum 254), so 100 everywhere gathers
    # floor((254 * 100 + 128) / 256) = 99.
    assert model.gather(80, 48, constant_map(100)) == [99] * 8
    assert model.gather(80, 48, constant_map(-128)) == [-127] * 8


def test_gather_right_and_bottom_edges_clamp():
    feature_map = [0] * model.MAP_PIXELS
    for row in range(model.MAP_ROWS):
        for column in range(model.MAP_COLUMNS):
            feature_map[row * 60 + column] = (column & 0xFF) | ((row & 0xFF) << 8)
    # Last pixel column and row of the image: all neighbours clamp to map pixel (31, 59).
    # wx = wy = 124, weights 68, 63, 63, 60 (sum 254), so 59 gathers floor((254 * 59 + 128) / 256) = 59.
    out = model.gather(1919 * 16 + 8, 1023 * 16 + 8, feature_map)
    assert out[0] == 59 and out[1] == 31
    assert abs(out[0] - float_gather(1919 * 16 + 8, 1023 * 16 + 8, feature_map, 0)) <= 1.5
    for row in (0, 30, 31):
        for column in (0, 58, 59):
            bank, address = model.bank_location(row, column)
            assert 0 <= bank < 4 and address <= 479


def test_gather_against_float_bilinear():
    rng = random.Random(1)
    feature_map = [rng.getrandbits(64) for _ in range(model.MAP_PIXELS)]
    for _ in range(3000):
        u = rng.randrange(0, 30720)
        v = rng.randrange(0, 16384)
        out = model.gather(u, v, feature_map)
        for channel in range(8):
            # Each floored weight loses under 1/256, which moves the blend by at most 4 * 128 / 256,
            # and the final rounding adds half a step
            assert abs(out[channel] - float_gather(u, v, feature_map, channel)) <= 2.5


# Records and packing

def test_record_layout():
    record = model.Record(frame=0xA5, camera=2, sequence=0x1234, passes=3, u=1919, v=1023,
                          channels=(1, -1, 2, -2, 127, -128, 0, 5))
    word = record.word()
    assert word & ((1 << 64) - 1) == 0x05_00_80_7F_FE_02_FF_01
    assert (word >> 64) & 0xFFFF == 0x1234
    assert (word >> 80) & 0xFF == 0xA5
    assert (word >> 88) & 3 == 2
    assert (word >> 90) & 3 == 3
    assert (word >> 92) & 1 == 0
    assert (word >> 93) & 0x7FF == 1919
    assert (word >> 104) & 0x3FF == 1023
    assert (word >> 114) & 0x1FFF == 0
    assert word >> 127 == 1


def test_packing_rules():
    records = [model.Record(0, camera, camera, 2, 1, 1, (0,) * 8).word() for camera in range(3)]
    beats = model.pack_frame(records)
    assert beats == [(records[0] | records[1] << 128, False), (records[2], True)]
    beats = model.pack_frame(records[:2])
    assert beats == [(records[0] | records[1] << 128, False), (0, True)]
    assert model.pack_frame([]) == [(0, True)]


# Registers and frames

def test_odometry_holding_register():
    hermit = model.HermitModel()
    hermit.write(0x0004, 62)
    for entry in (0x11, 0x22, 0x33):
        for word in range(8):
            hermit.write(0x0008 + word, entry * 0x01010101 + word)
    assert hermit.read(0x0004) == 1
    assert hermit.odometry[62] & model.MASK32 == 0x11111111
    assert hermit.odometry[0] >> 224 == 0x33333333 + 7
    hermit.write(0x0004, 63)
    hermit.write(0x0005, 0)
    assert hermit.read(0x000B) == 0x22222222 + 3
    hermit.write(0x0009, 0xDEADBEEF)
    hermit.write(0x000F, hermit.read(0x000F))
    assert (hermit.odometry[63] >> 32) & model.MASK32 == 0xDEADBEEF
    assert hermit.odometry[63] & model.MASK32 == 0x22222222
    assert hermit.read(0x0004) == 0


def small_model():
    hermit = model.HermitModel()
    hermit.write(0x0004, 0)
    word = still_entry().to_word()
    for slot in range(64):
        for index in range(8):
            hermit.write(0x0008 + index, (word >> (32 * index)) & model.MASK32)
    base = model.GEOMETRY_BASE
    for index, value in enumerate([value for row in FRONT_ROTATION for value in row]):
        hermit.write(base + index, value & 0xFFFF)
    for index, value in enumerate(FRONT_TRANSLATION):
        hermit.write(base + 9 + index, value & 0xFFFF)
    hermit.write(base + 0x0D, 100)
    # Only the half space ahead of x = 2 m passes camera 0
    hermit.write(base + 0x10, 64)
    hermit.write(base + 0x14, (-64 * 512) & 0xFFFFFF)
    for plane in range(1, 4):
        hermit.write(base + 0x10 + plane, 0)
    for offset, value in enumerate((16000, 16000, 15360, 8192)):
        hermit.write(model.PARTITION_BASE + offset, value)
    return hermit


def test_frame_flow():
    hermit = small_model()
    hermit.write(0x0001, 0x1)
    beats = [
        model.RadarBeat(model.radar_word(12 * METRE, METRE, 2 * METRE, 5000), False),
        model.RadarBeat(model.radar_word(0, 0, 0, 5001, flags=1), False),
        model.RadarBeat(model.radar_word(METRE * 22 // 10, 0, 384, 5002), False),
        model.RadarBeat(model.radar_word(12 * METRE, -30 * METRE, 384, 5003), False),
        model.RadarBeat(model.radar_word(-5 * METRE, 0, 0, 5004), True),
        model.RadarBeat(model.radar_word(0, 0, 0, 9000, flags=1), True),
        model.RadarBeat(model.radar_word(12 * METRE, METRE, 2 * METRE, 9100), True),
    ]
    maps = [[constant_map(7)] * 3] + [[constant_map(0)] * 3] * 3
    results = hermit.run(beats, maps)
    assert [result.number for result in results] == [0, 1, 2]
    first = results[0]
    assert [point.sequence for point in first.points] == [0, 1, 2, 3]
    assert [point.mask for point in first.points] == [1, 1, 1, 0]
    assert first.painted == [1, 0, 0, 0] and first.dropped == [2, 0, 0, 0] and first.behind == [1, 0, 0, 0]
    assert first.records[0].word() == model.Record(0, 0, 0, 2, 859, 461, (7,) * 8).word()
    assert results[1].records == [] and results[1].points == []
    assert results[2].records[0].frame == 2
    assert hermit.read(model.PARTITION_BASE + 8) == 2
    assert hermit.read(model.PARTITION_BASE + 9) == 2
    assert hermit.read(0x0003) == 5
    assert hermit.read(0x0002) == 3 | (3 << 8)


def test_camera_enable_clears_mask():
    hermit = small_model()
    hermit.write(0x0001, 0xE)
    beats = [model.RadarBeat(model.radar_word(12 * METRE, METRE, 2 * METRE, 0), True)]
    result = hermit.run(beats, [[constant_map(0)]] * 4)[0]
    # Cameras 1 to 3 have all-zero planes, which every point passes
    assert result.points[0].mask == 0xE
    assert all(record.camera != 0 for record in result.records)


# Generated cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


CASE_NAMES = ["workload", "two_pass", "three_pass", "sorted", "frames", "edges", "passes", "odometry"]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_generated_case_matches_model(name):
    folder = CASES / name
    if not folder.is_dir():
        pytest.skip(f"{name} not generated")
    meta = read_hex(folder / "meta.hex")
    writes = read_hex(folder / "regs.hex")
    radar = read_hex(folder / "radar.hex")
    expected = read_hex(folder / "expected.hex")
    assert meta[0:3] == [len(writes), len(radar), len(expected)]

    hermit = model.HermitModel()
    for line in writes:
        hermit.write(line >> 32, line & model.MASK32)
    beats = [model.RadarBeat(line & ((1 << 128) - 1), bool(line >> 128)) for line in radar]
    maps = []
    for camera in range(4):
        pixels = read_hex(folder / f"feat{camera}.hex")
        assert len(pixels) == meta[4 + camera] * model.MAP_PIXELS
        maps.append([pixels[start:start + model.MAP_PIXELS] for start in range(0, len(pixels), model.MAP_PIXELS)])
    results = hermit.run(beats, maps)
    assert meta[3] == len(results)
    words = [record.word() for result in results for record in result.sorted_records()]
    assert words == expected
    assert meta[8:12] == [sum(result.painted[camera] for result in results) for camera in range(4)]
    assert meta[12:16] == [sum(result.dropped[camera] for result in results) for camera in range(4)]


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
