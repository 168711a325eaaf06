#!/usr/bin/env python3
"""Writes the test cases under tests/cases from fixed seeds."""

import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path
from typing import List, Optional, Sequence, Tuple

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hermit_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

METRE = 256
UNIT_Q14 = 16384
IMAGE_WIDTH = 1920
IMAGE_HEIGHT = 1024
SLOT_US = 1024

# Landing errors are compared only beyond this depth, because one position step of
# 1/256 m already moves a point at 4 m by a pixel.
NEAR_LIMIT = 5.0


# Vehicle motion

@dataclass
class Trajectory:
    """Vehicle path in the odometry frame, with time in microseconds from epoch (unwrapped)."""
    epoch: int
    origin: Tuple[float, float, float]
    heading: float
    speed: float
    yaw_rate: float
    climb: float
    heave: float
    heave_hz: float

    def state(self, time: float) -> Tuple[Tuple[float, float, float], float]:
        t = (time - self.epoch) * 1e-6
        yaw = self.heading + self.yaw_rate * t
        x0, y0, z0 = self.origin
        if abs(self.yaw_rate) < 1e-9:
            x = x0 + self.speed * t * math.cos(self.heading)
            y = y0 + self.speed * t * math.sin(self.heading)
        else:
            radius = self.speed / self.yaw_rate
            x = x0 + radius * (math.sin(yaw) - math.sin(self.heading))
            y = y0 - radius * (math.cos(yaw) - math.cos(self.heading))
        z = z0 + self.climb * t + self.heave * math.sin(2 * math.pi * self.heave_hz * t)
        return (x, y, z), yaw

    def to_world(self, point, time):
        (x, y, z), yaw = self.state(time)
        c, s = math.cos(yaw), math.sin(yaw)
        return (x + c * point[0] - s * point[1], y + s * point[0] + c * point[1], z + point[2])

    def to_vehicle(self, world, time):
        (x, y, z), yaw = self.state(time)
        c, s = math.cos(yaw), math.sin(yaw)
        dx, dy, dz = world[0] - x, world[1] - y, world[2] - z
        return (c * dx + s * dy, -s * dx + c * dy, dz)

    def velocity(self, time):
        _, yaw = self.state(time)
        return (self.speed * math.cos(yaw), self.speed * math.sin(yaw))

    def entry(self, base: int, reserved: int = 0) -> model.OdometryEntry:
        (x, y, z), yaw = self.state(base)
        (x1, y1, z1), yaw1 = self.state(base + SLOT_US)
        values = [round(METRE * x), round(METRE * y), round(METRE * z),
                  round(UNIT_Q14 * math.cos(yaw)), round(UNIT_Q14 * math.sin(yaw))]
        ends = [round(METRE * x1), round(METRE * y1), round(METRE * z1),
                round(UNIT_Q14 * math.cos(yaw1)), round(UNIT_Q14 * math.sin(yaw1))]
        deltas = [end - start for start, end in zip(values, ends)]
        return model.OdometryEntry(*values, *deltas, reserved=reserved)


# Camera mounting

def matrix_vector(matrix, vector):
    return tuple(sum(matrix[row][index] * vector[index] for index in range(3)) for row in range(3))


def transpose_vector(matrix, vector):
    return tuple(sum(matrix[index][column] * vector[index] for index in range(3)) for column in range(3))


@dataclass
class CameraMount:
    name: str
    yaw: float
    pitch: float
    position: Tuple[float, float, float]
    focal: Tuple[float, float]
    center: Tuple[float, float]
    exposure_offset: int
    group_period: int
    margin_angle: float = 6.0
    margin_distance: float = 0.3
    guess: int = model.GUESS_RESET

    def rotation(self):
        """Vehicle-to-camera rotation: rows are the camera's right, down and forward axes."""
        yaw = math.radians(self.yaw)
        pitch = math.radians(self.pitch)
        forward = (math.cos(yaw) * math.cos(pitch), math.sin(yaw) * math.cos(pitch), -math.sin(pitch))
        right = (math.sin(yaw), -math.cos(yaw), 0.0)
        down = (forward[1] * right[2] - forward[2] * right[1],
                forward[2] * right[0] - forward[0] * right[2],
                forward[0] * right[1] - forward[1] * right[0])
        return (right, down, forward)

    def translation(self):
        return tuple(-value for value in matrix_vector(self.rotation(), self.position))

    def to_camera(self, vehicle):
        offset = tuple(vehicle[index] - self.position[index] for index in range(3))
        return matrix_vector(self.rotation(), offset)

    def to_vehicle(self, camera):
        along = transpose_vector(self.rotation(), camera)
        return tuple(along[index] + self.position[index] for index in range(3))

    def pixel(self, vehicle):
        x, y, z = self.to_camera(vehicle)
        return self.center[0] + self.focal[0] * x / z, self.center[1] + self.focal[1] * y / z

    def ray(self, u, v, depth):
        return ((u - self.center[0]) / self.focal[0] * depth, (v - self.center[1]) / self.focal[1] * depth, depth)

    def group_time(self, start_time: int, row: float) -> int:
        group = min(max(int(row // 8), 0), model.POSE_GROUPS - 1)
        return start_time + self.exposure_offset + group * self.group_period

    def planes(self) -> List[model.Plane]:
        margin = math.radians(self.margin_angle)
        fx, fy = self.focal
        cx, cy = self.center
        left = math.atan(cx / fx) + margin
        right = math.atan((IMAGE_WIDTH - cx) / fx) + margin
        top = math.atan(cy / fy) + margin
        bottom = math.atan((IMAGE_HEIGHT - cy) / fy) + margin
        normals = [
            (math.cos(left), 0.0, math.sin(left)),
            (-math.cos(right), 0.0, math.sin(right)),
            (0.0, math.cos(top), math.sin(top)),
            (0.0, -math.cos(bottom), math.sin(bottom)),
        ]
        centre = [round(METRE * value) for value in self.position]
        planes = []
        for normal in normals:
            a, b, c = (round(64 * value) for value in transpose_vector(self.rotation(), normal))
            d = round(self.margin_distance * METRE * 64) - (a * centre[0] + b * centre[1] + c * centre[2])
            planes.append(model.Plane(a, b, c, d))
        return planes

    def intrinsics(self) -> model.Intrinsics:
        return model.Intrinsics(fx=round(16 * self.focal[0]), fy=round(16 * self.focal[1]),
                                cx=round(16 * self.center[0]), cy=round(16 * self.center[1]),
                                guess=self.guess)


def surround_rig() -> List[CameraMount]:
    return [
        CameraMount("front", 0.0, 2.0, (3.70, 0.00, 1.45), (1000.0, 1000.5), (959.5, 511.5), 1000, 100),
        CameraMount("right", -90.0, 5.0, (2.05, -0.95, 1.25), (990.0, 990.0), (962.0, 515.25), 1250, 100),
        CameraMount("rear", 180.0, 8.0, (-0.90, 0.00, 1.10), (1010.0, 1009.5), (957.25, 509.0), -500, 104),
        CameraMount("left", 90.0, 5.0, (2.05, 0.95, 1.25), (990.0, 990.0), (961.0, 514.5), 750, 96),
    ]


def forward_rig() -> List[CameraMount]:
    """Four forward cameras behind the windshield, two stereo pairs of different baseline."""
    return [
        CameraMount("narrow left", 1.5, 1.0, (1.60, 0.15, 1.40), (1000.0, 1000.0), (959.5, 511.5), 500, 160),
        CameraMount("narrow right", -1.5, 1.0, (1.60, -0.15, 1.40), (1000.0, 1000.0), (960.0, 511.5), 500, 160),
        CameraMount("wide left", 4.0, 1.0, (1.55, 0.55, 1.40), (1004.0, 1004.0), (958.5, 511.5), 500, 160),
        CameraMount("wide right", -4.0, 1.0, (1.55, -0.55, 1.40), (1004.0, 1004.0), (961.0, 511.5), 500, 160),
    ]


# Feature maps

def smooth_map(rng: random.Random) -> List[int]:
    waves = []
    for _ in range(model.CHANNELS):
        waves.append([(rng.uniform(20, 70), rng.uniform(0.05, 0.4), rng.uniform(0.05, 0.5),
                       rng.uniform(0, 2 * math.pi), rng.uniform(0, 2 * math.pi)) for _ in range(2)])
    pixels = []
    for row in range(model.MAP_ROWS):
        for column in range(model.MAP_COLUMNS):
            word = 0
            for channel in range(model.CHANNELS):
                value = sum(amplitude * math.sin(kx * column + phase_x) * math.cos(ky * row + phase_y)
                            for amplitude, kx, ky, phase_x, phase_y in waves[channel])
                value = model.clamp(round(value + rng.gauss(0, 12)), -128, 127)
                word |= (value & 0xFF) << (8 * channel)
            pixels.append(word)
    return pixels


def distinct_map(camera: int, frame: int) -> List[int]:
    """A map whose first two channels give every pixel its own value."""
    pixels = []
    for row in range(model.MAP_ROWS):
        for column in range(model.MAP_COLUMNS):
            index = row * model.MAP_COLUMNS + column
            channels = [
                4 * column - 118,
                8 * row - 124,
                model.to_signed(index * 97, 8),
                127 if (row + column) % 2 else -128,
                32 * camera + 8 * frame - 64,
                -column,
                row - 16,
                model.to_signed(index >> 3, 8),
            ]
            word = 0
            for channel, value in enumerate(channels):
                word |= (value & 0xFF) << (8 * channel)
            pixels.append(word)
    return pixels


# Cases

class Case:
    """Register writes, radar frames and maps of one case, checked against the model."""

    def __init__(self, name: str, seed: int, trajectory: Trajectory, rig: List[CameraMount],
                 window: Tuple[int, int], reserved_bits: bool = False):
        self.name = name
        self.rng = random.Random(seed)
        self.trajectory = trajectory
        self.rig = rig
        self.model = model.HermitModel()
        self.writes: List[Tuple[int, int]] = []
        self.frames: List[List[model.RadarBeat]] = []
        self.maps: List[List[List[int]]] = [[] for _ in range(model.CAMERAS)]
        self.window = window
        self.write_odometry(reserved_bits)
        self.write_cameras()

    def write(self, address: int, data: int):
        self.writes.append((address, data & model.MASK32))
        self.model.write(address, data)

    def write_odometry(self, reserved_bits: bool):
        first = self.window[0] // SLOT_US
        last = self.window[1] // SLOT_US
        if last - first + 1 > model.HISTORY_ENTRIES:
            raise ValueError(f"{self.name}: time window needs more than 64 odometry entries")
        self.write(model.ODO_INDEX_ADDRESS, first & 0x3F)
        for slot in range(first, last + 1):
            reserved = self.rng.getrandbits(72) if reserved_bits else 0
            entry = self.trajectory.entry(slot * SLOT_US, reserved)
            word = entry.to_word()
            for index in range(8):
                self.write(model.ODO_DATA_ADDRESS + index, (word >> (32 * index)) & model.MASK32)

    def write_cameras(self):
        for camera, mount in enumerate(self.rig):
            base = model.GEOMETRY_BASE + model.GEOMETRY_STRIDE * camera
            rotation = mount.rotation()
            for row in range(3):
                for column in range(3):
                    self.write(base + 3 * row + column, round(UNIT_Q14 * rotation[row][column]) & 0xFFFF)
            for index, value in enumerate(mount.translation()):
                self.write(base + 9 + index, round(METRE * value) & 0xFFFF)
            self.write(base + 0x0C, mount.exposure_offset)
            self.write(base + 0x0D, mount.group_period)
            for index, plane in enumerate(mount.planes()):
                coefficients, offset = plane.register_words()
                self.write(base + 0x10 + index, coefficients)
                self.write(base + 0x14 + index, offset)
        for camera, mount in enumerate(self.rig):
            base = model.PARTITION_BASE + model.PARTITION_STRIDE * camera
            intrinsics = mount.intrinsics()
            self.write(base + 0, intrinsics.fx)
            self.write(base + 1, intrinsics.fy)
            self.write(base + 2, intrinsics.cx)
            self.write(base + 3, intrinsics.cy)
            if intrinsics.guess != model.GUESS_RESET:
                self.write(base + 4, intrinsics.guess)

    # Points

    def beat(self, world, timestamp: int, flags: int = 0, last: bool = False) -> model.RadarBeat:
        vehicle = self.trajectory.to_vehicle(world, timestamp)
        x, y, z = (round(METRE * value) for value in vehicle)
        speed_x, speed_y = self.trajectory.velocity(timestamp)
        _, yaw = self.trajectory.state(timestamp)
        along_x = math.cos(yaw) * speed_x + math.sin(yaw) * speed_y
        distance = max(math.hypot(vehicle[0], vehicle[1]), 0.1)
        radial = -along_x * vehicle[0] / distance
        velocity = model.clamp(round(METRE * radial + self.rng.gauss(0, 20)), -32768, 32767)
        rcs = model.clamp(round(16 * self.rng.uniform(-10.0, 25.0)), -2048, 2047)
        data = model.radar_word(x, y, z, timestamp & model.MASK32, velocity, rcs, flags)
        return model.RadarBeat(data=data, last=last)

    def empty_beat(self, timestamp: int, last: bool) -> model.RadarBeat:
        return model.RadarBeat(data=model.radar_word(0, 0, 0, timestamp & model.MASK32,
                                                     flags=1),
                               last=last)

    def add_frame(self, beats: List[model.RadarBeat], maps: Optional[List[List[int]]] = None):
        beats = list(beats)
        beats[-1] = model.RadarBeat(data=beats[-1].data, last=True)
        for beat in beats[:-1]:
            if beat.last:
                raise ValueError(f"{self.name}: radar_tlast inside a frame")
        self.frames.append(beats)
        for camera in range(model.CAMERAS):
            self.maps[camera].append(maps[camera] if maps else smooth_map(self.rng))

    def context(self, start_time: int) -> model.FrameContext:
        return self.model.context(start_time)

    def aim(self, context: model.FrameContext, start_time: int, camera: int, target: Tuple[float, float],
            depth: float, timestamp: int, accept, tries: int = 24):
        """Finds a point that lands on the target pixel of a camera and passes accept(mask, projections).

        The point is placed by floating-point geometry and then moved by the landing error of
        the bit-exact model until it lands in the target pixel.
        """
        mount = self.rig[camera]
        target_u, target_v = target
        aim_u, aim_v = target_u + 0.5, target_v + 0.5
        landed_v = aim_v
        for _ in range(tries):
            time = mount.group_time(start_time, landed_v)
            vehicle = mount.to_vehicle(mount.ray(aim_u, aim_v, depth))
            world = self.trajectory.to_world(vehicle, time)
            beat = self.beat(world, timestamp)
            mask, projections = context.evaluate(beat)
            projection = projections.get(camera)
            if projection is None or projection.behind:
                return None
            landed_u = projection.u / 16.0
            landed_v = projection.v / 16.0
            if (math.floor(landed_u) == target_u and math.floor(landed_v) == target_v
                    and accept(mask, projections)):
                return beat
            aim_u += target_u + 0.5 - landed_u
            aim_v += target_v + 0.5 - landed_v
        return None

    # Output

    def finish(self):
        beats = [beat for frame in self.frames for beat in frame]
        self.check_window()
        results = self.model.run(beats, self.maps)
        records = [record for result in results for record in result.sorted_records()]

        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        painted = [sum(result.painted[camera] for result in results) for camera in range(model.CAMERAS)]
        dropped = [sum(result.dropped[camera] for result in results) for camera in range(model.CAMERAS)]
        meta = [len(self.writes), len(beats), len(records), len(self.frames)]
        meta += [len(self.maps[camera]) for camera in range(model.CAMERAS)]
        meta += painted + dropped
        write_hex(folder / "meta.hex", meta, 8)
        write_hex(folder / "regs.hex", [(address << 32) | data for address, data in self.writes], 12)
        write_hex(folder / "radar.hex", [beat.line() for beat in beats], 33)
        for camera in range(model.CAMERAS):
            write_hex(folder / f"feat{camera}.hex", [word for one in self.maps[camera] for word in one], 16)
        write_hex(folder / "expected.hex", [record.word() for record in records], 32)
        self.print_summary(results, records)
        return results

    def check_window(self):
        """Every time that the model reads must fall in the odometry entries that were written."""
        first = (self.window[0] // SLOT_US) * SLOT_US
        end = (self.window[1] // SLOT_US + 1) * SLOT_US
        for frame in self.frames:
            start = unwrap(frame[0].timestamp, self.window)
            times = [unwrap(beat.timestamp, self.window) for beat in frame]
            for mount in self.rig:
                times.append(start + mount.exposure_offset)
                times.append(start + mount.exposure_offset + (model.POSE_GROUPS - 1) * mount.group_period)
            for time in times:
                if not first <= time < end:
                    raise ValueError(f"{self.name}: time {time} is outside the odometry entries written")

    def print_summary(self, results, records):
        points = sum(len(result.points) for result in results)
        hits = [sum(result.hits[camera] for result in results) for camera in range(model.CAMERAS)]
        painted = [sum(result.painted[camera] for result in results) for camera in range(model.CAMERAS)]
        behind = [sum(result.behind[camera] for result in results) for camera in range(model.CAMERAS)]
        dropped = [sum(result.dropped[camera] for result in results) for camera in range(model.CAMERAS)]
        histogram = [0, 0, 0]
        for result in results:
            for point in result.points:
                for projection in point.projections.values():
                    if not projection.behind:
                        histogram[projection.passes - 1] += 1
        painted_histogram = [sum(1 for record in records if record.passes == passes) for passes in (1, 2, 3)]
        print(f"{self.name}: {len(self.frames)} frames, {points} points, {len(records)} records, "
              f"{len(self.writes)} register writes")
        print(f"  hits per camera     {hits} (total {sum(hits)})")
        print(f"  painted per camera  {painted}")
        print(f"  dropped per camera  {dropped} (behind the camera {behind})")
        print(f"  passes 1/2/3        all projected hits {histogram}, painted records {painted_histogram}")
        if len(results) > 1:
            for frame, result in zip(self.frames, results):
                last = result.points[-1].mask if result.points else None
                ending = "empty" if last is None else f"last mask {last:04b}"
                print(f"    frame {result.number}: {len(frame)} beats, {len(result.points)} points, "
                      f"records per camera {result.painted} (total {len(result.records)}), {ending}")
        else:
            stretches = longest_stretches(results[0])
            print(f"  longest stretch of points without camera k {stretches}")
        error = self.float_error(results)
        if error is not None:
            print(f"  landing error against floating-point geometry: at most {error[0]:.2f} px in u, "
                  f"{error[1]:.2f} px in v")

    def float_error(self, results):
        worst_u = 0.0
        worst_v = 0.0
        checked = 0
        for frame, result in zip(self.frames, results):
            points = [beat for beat in frame if not beat.empty]
            for beat, outcome in zip(points, result.points):
                for camera, projection in outcome.projections.items():
                    if not projection.painted:
                        continue
                    mount = self.rig[camera]
                    vehicle = tuple(value / METRE for value in beat.point)
                    world = self.trajectory.to_world(vehicle, unwrap(beat.timestamp, self.window))
                    group = projection.groups[-2]
                    time = unwrap(result.start_time, self.window) + mount.exposure_offset + group * mount.group_period
                    vehicle_at_group = self.trajectory.to_vehicle(world, time)
                    if mount.to_camera(vehicle_at_group)[2] < NEAR_LIMIT:
                        continue
                    u, v = mount.pixel(vehicle_at_group)
                    worst_u = max(worst_u, abs(u - projection.u / 16.0))
                    worst_v = max(worst_v, abs(v - projection.v / 16.0))
                    checked += 1
        return (worst_u, worst_v) if checked else None


def longest_stretches(result: model.FrameResult) -> List[int]:
    """For each camera, the longest run of consecutive points of the frame that it does not take."""
    longest = [0] * model.CAMERAS
    current = [0] * model.CAMERAS
    for point in result.points:
        for camera in range(model.CAMERAS):
            current[camera] = 0 if (point.mask >> camera) & 1 else current[camera] + 1
            longest[camera] = max(longest[camera], current[camera])
    return longest


def unwrap(time: int, window: Tuple[int, int]) -> int:
    """The unwrapped time within reach of the window that a 32-bit timestamp stands for."""
    base = window[0] - (window[0] & model.MASK32)
    value = base + (time & model.MASK32)
    if value < window[0] - (1 << 31):
        value += 1 << 32
    elif value > window[1] + (1 << 31):
        value -= 1 << 32
    return value


def write_hex(path: Path, values: Sequence[int], digits: int):
    with open(path, "w") as stream:
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


# Scene sampling

def random_point(rng: random.Random, azimuth: float, near: float = 4.0, far: float = 70.0,
                 low: float = 0.0, high: float = 2.5) -> Tuple[float, float, float]:
    distance = near + (far - near) * rng.random() ** 1.5
    height = rng.uniform(low, high)
    return (distance * math.cos(azimuth), distance * math.sin(azimuth), height)


def exposure_window(start_time: int, rig: Sequence[CameraMount], radar_end: int) -> Tuple[int, int]:
    """Times from the earliest exposure or capture to the latest, for a frame starting at start_time."""
    first = min([0] + [mount.exposure_offset for mount in rig])
    last = max([radar_end] + [mount.exposure_offset + (model.POSE_GROUPS - 1) * mount.group_period
                              for mount in rig])
    return start_time + first, start_time + last


def surround_trajectory(epoch: int) -> Trajectory:
    return Trajectory(epoch=epoch, origin=(-1520.0, 2310.5, 35.0), heading=0.62, speed=19.5,
                      yaw_rate=0.21, climb=0.55, heave=0.04, heave_hz=1.4)


def workload_points(case: Case, start_time: int, count: int, duration: int) -> List[model.RadarBeat]:
    """A frame with about 1.5 hits a point, evenly spread over the cameras and interleaved."""
    rng = case.rng
    context = case.context(start_time)
    camera_azimuth = [math.radians(mount.yaw) for mount in case.rig]

    # The images of neighbouring cameras do not overlap, so the 1.5 hits a point come from points
    # in the wider field-of-view test at the seams. Each camera takes 2,000 points alone and 2,000
    # shared with each neighbour. A shared point is painted by one camera and dropped by the other.
    pair_quota = (count * 125) // 1024
    single_quota = pair_quota
    blind_quota = count - 4 * pair_quota - 4 * single_quota
    quotas = {}
    for camera in range(model.CAMERAS):
        quotas[1 << camera] = single_quota
        quotas[(1 << camera) | (1 << ((camera + 1) % model.CAMERAS))] = pair_quota
    quotas[0] = blind_quota

    def candidate(mask):
        if mask == 0:
            azimuth = rng.uniform(-math.pi, math.pi)
            if rng.random() < 0.5:
                return random_point(rng, azimuth, 3.0, 8.0, 7.0, 14.0)
            return random_point(rng, azimuth, 2.0, 5.0, -4.0, -2.5)
        cameras = [camera for camera in range(model.CAMERAS) if (mask >> camera) & 1]
        if len(cameras) == 1:
            azimuth = camera_azimuth[cameras[0]] + rng.uniform(-0.75, 0.75)
        else:
            first, second = camera_azimuth[cameras[0]], camera_azimuth[cameras[1]]
            middle = math.atan2(math.sin(first) + math.sin(second), math.cos(first) + math.cos(second))
            azimuth = middle + rng.uniform(-0.2, 0.2)
        return random_point(rng, azimuth)

    beats = []
    for index in range(count):
        timestamp = start_time + (index * duration) // count
        masks = [mask for mask, left in quotas.items() if left > 0]
        weights = [quotas[mask] for mask in masks]
        mask = rng.choices(masks, weights)[0]
        while True:
            point = candidate(mask)
            world = case.trajectory.to_world(point, start_time)
            beat = case.beat(world, timestamp)
            found, projections = context.evaluate(beat)
            painted = sum(projection.painted for projection in projections.values())
            if found == mask and painted == min(mask, 1):
                break
        quotas[mask] -= 1
        beats.append(beat)
    return beats


def azimuth_of(beat: model.RadarBeat) -> float:
    x, y, _ = beat.point
    return math.atan2(y, x)


def build_workload(sort: bool) -> Case:
    start_time = 0x2B4F_3A00 + 0x1F4
    first, last = exposure_window(start_time, surround_rig(), 10000)
    window = (first, last + 10000) if sort else (first, last)
    case = Case("sorted" if sort else "workload", 11, surround_trajectory(start_time), surround_rig(), window)
    beats = workload_points(case, start_time, 16384, 10000)
    if sort:
        beats.sort(key=azimuth_of)
    case.add_frame(beats)
    return case


def build_exact_passes(name: str, seed: int, passes: int, count: int) -> Case:
    """Points ahead of a forward rig that all four cameras paint after exactly the given passes."""
    start_time = 0x0913_5C00 + 0x31
    window = exposure_window(start_time, forward_rig(), 4000)
    trajectory = Trajectory(epoch=start_time, origin=(812.0, -4405.25, 112.5), heading=-1.93, speed=27.0,
                            yaw_rate=0.05, climb=-0.9, heave=0.03, heave_hz=2.1)
    case = Case(name, seed, trajectory, forward_rig(), window)
    rng = case.rng
    context = case.context(start_time)
    mount = case.rig[0]
    duration = 4000

    def wanted(mask, projections):
        return mask == 0xF and all(projection.painted and projection.passes == passes
                                   for projection in projections.values())

    beats = []
    while len(beats) < count:
        timestamp = start_time + (len(beats) * duration) // count
        depth = rng.uniform(6.0, 45.0)
        if passes == 2:
            target = (rng.uniform(560, 1360), rng.uniform(40, 1000))
        else:
            group = rng.randrange(66, 124) if rng.random() < 0.8 else rng.randrange(4, 60)
            offset = rng.uniform(-3.0, -0.05) if group > 64 else rng.uniform(0.05, 3.0)
            target = (rng.uniform(620, 1300), 8 * group + 8 + offset if group > 64 else 8 * group + offset)
        vehicle = mount.to_vehicle(mount.ray(target[0], target[1], depth))
        world = trajectory.to_world(vehicle, mount.group_time(start_time, target[1]))
        beat = case.beat(world, timestamp)
        mask, projections = context.evaluate(beat)
        if wanted(mask, projections):
            beats.append(beat)
    case.add_frame(beats)
    return case


def build_frames() -> Case:
    """Short frames back to back, each ending in a way that stresses the end-of-frame flow."""
    start_time = 0x5E11_0400 + 0x0A
    first, last = exposure_window(start_time, surround_rig(), 2600)
    window = (first, last + 17700)
    case = Case("frames", 23, surround_trajectory(start_time), surround_rig(), window)
    rng = case.rng
    camera_azimuth = [math.radians(mount.yaw) for mount in case.rig]

    def frame_points(frame_start: int, count: int, cameras: Sequence[int], spacing: int):
        context = case.context(frame_start)
        beats = []
        while len(beats) < count:
            camera = rng.choice(cameras)
            point = random_point(rng, camera_azimuth[camera] + rng.uniform(-0.7, 0.7))
            world = case.trajectory.to_world(point, frame_start)
            flags = rng.getrandbits(7) << 1 if rng.random() < 0.2 else 0
            beat = case.beat(world, frame_start + spacing * len(beats), flags)
            _, mask = context.stage(beat)
            if mask and all((mask >> other) & 1 == 0 for other in range(4) if other not in cameras):
                beats.append(beat)
        return beats, context

    def ending(context, frame_start, timestamp, wanted_mask):
        while True:
            azimuth = rng.uniform(-math.pi, math.pi)
            if wanted_mask == 0:
                point = random_point(rng, azimuth, 3.0, 8.0, 7.0, 14.0)
            else:
                point = random_point(rng, camera_azimuth[0] + rng.uniform(-0.5, 0.5))
            beat = case.beat(case.trajectory.to_world(point, frame_start), timestamp)
            mask, projections = context.evaluate(beat)
            if mask == wanted_mask and all(projection.painted for projection in projections.values()):
                return beat

    def record_counts(context, beats):
        counts = [0] * model.CAMERAS
        for beat in beats:
            if beat.empty:
                continue
            _, projections = context.evaluate(beat)
            for camera, projection in projections.items():
                counts[camera] += int(projection.painted)
        return counts

    def trim_to_parity(context, beats, parity, keep_last):
        """Drops points from the front (after the first) until the record count has the given parity."""
        while sum(record_counts(context, beats)) % 2 != parity:
            for index in range(1, len(beats) - int(keep_last)):
                if beats[index].empty:
                    continue
                _, projections = context.evaluate(beats[index])
                if sum(projection.painted for projection in projections.values()) % 2 == 1:
                    del beats[index]
                    break
        return beats

    frame_start = start_time

    # Ends on a point that no camera sees, odd record count
    beats, context = frame_points(frame_start, 301, [0, 1, 2, 3], 7)
    beats.append(ending(context, frame_start, frame_start + 7 * len(beats), 0))
    case.add_frame(trim_to_parity(context, beats, 1, True))
    frame_start += 4200

    # Ends on a point that only camera 0 sees, even record count
    beats, context = frame_points(frame_start, 250, [0, 1, 2, 3], 9)
    beats.append(ending(context, frame_start, frame_start + 9 * len(beats), 0b0001))
    case.add_frame(trim_to_parity(context, beats, 0, True))
    frame_start += 3100

    # Camera 2 sees nothing, with an empty beat inside the frame
    beats, context = frame_points(frame_start, 180, [0, 1, 3], 11)
    beats.insert(90, case.empty_beat(frame_start + 11 * 90, False))
    case.add_frame(trim_to_parity(context, beats, 1, False))
    frame_start += 2700

    # Empty frame
    case.add_frame([case.empty_beat(frame_start, True)])
    frame_start += 1900

    # One point, painted by camera 3 alone
    context = case.context(frame_start)
    while True:
        point = random_point(rng, camera_azimuth[3] + rng.uniform(-0.4, 0.4))
        beat = case.beat(case.trajectory.to_world(point, frame_start), frame_start)
        mask, projections = context.evaluate(beat)
        if mask == 0b1000 and projections[3].painted:
            break
    case.add_frame([beat])
    frame_start += 2300

    # Larger frame with every camera, even record count
    beats, context = frame_points(frame_start, 520, [0, 1, 2, 3], 5)
    case.add_frame(trim_to_parity(context, beats, 0, False))
    frame_start += 3500

    # Points that only cameras 1 and 2 see, odd record count
    beats, context = frame_points(frame_start, 121, [1, 2], 13)
    case.add_frame(trim_to_parity(context, beats, 1, False))
    return case


EDGE_TARGETS = [
    ("left inside", (0, 300)), ("left outside", (-1, 300)),
    ("right inside", (1919, 700)), ("right outside", (1920, 700)),
    ("top inside", (500, 0)), ("top outside", (500, -1)),
    ("bottom inside", (1400, 1023)), ("bottom outside", (1400, 1024)),
    ("column 15", (15, 520)), ("column 16", (16, 520)), ("row 15", (1000, 15)), ("row 16", (1000, 16)),
    ("column 1903", (1903, 200)), ("column 1904", (1904, 200)),
    ("row 1007", (800, 1007)), ("row 1008", (800, 1008)),
    ("above the image", (960, -40)), ("below the image", (960, 1064)),
    ("left of the image", (-45, 512)), ("right of the image", (1965, 512)),
]


def build_edges() -> Case:
    """Points on every image edge and corner, one pixel inside and outside, and behind each camera."""
    start_time = 0x7A0C_2800 + 0x77
    window = exposure_window(start_time, surround_rig(), 5000)
    case = Case("edges", 31, surround_trajectory(start_time), surround_rig(), window)
    rng = case.rng
    context = case.context(start_time)
    targets = list(EDGE_TARGETS)
    for u_inside, u_outside in ((0, -1), (1919, 1920)):
        for v_inside, v_outside in ((0, -1), (1023, 1024)):
            for u in (u_inside, u_outside):
                for v in (v_inside, v_outside):
                    targets.append((f"corner {u} {v}", (u, v)))

    jobs = [(camera, "target", label, target) for camera in range(model.CAMERAS) for label, target in targets]
    jobs += [(camera, "depth", f"depth {units}", units) for camera in range(model.CAMERAS) for units in (127, 128, 129)]
    jobs += [(camera, "behind", f"behind at {depth} m", depth) for camera in range(model.CAMERAS)
             for depth in (-0.15, 0.2, 0.45)]
    rng.shuffle(jobs)

    beats = []
    misses = []
    for camera, kind, label, value in jobs:
        timestamp = start_time + 23 * len(beats)
        beat = None
        if kind == "target":
            for depth in (18.0, 25.0, 12.0, 33.0):
                beat = case.aim(context, start_time, camera, value, depth, timestamp,
                                lambda mask, projections, camera=camera: (mask >> camera) & 1 == 1)
                if beat:
                    break
        elif kind == "depth":
            beat = nearest_depth(case, context, camera, value, timestamp)
        else:
            mount = case.rig[camera]
            vehicle = mount.to_vehicle((rng.uniform(-0.05, 0.05), rng.uniform(-0.05, 0.05), value))
            time = mount.group_time(start_time, 8 * mount.guess)
            candidate = case.beat(case.trajectory.to_world(vehicle, time), timestamp)
            mask, projections = context.evaluate(candidate)
            if (mask >> camera) & 1 and projections[camera].behind:
                beat = candidate
        if beat is None:
            misses.append(f"camera {camera} {label}")
        else:
            beats.append(beat)
    if misses:
        raise ValueError("edges: targets not reached: " + ", ".join(misses))

    case.add_frame(beats, [distinct_map(camera, 0) for camera in range(model.CAMERAS)])
    return case


def nearest_depth(case: Case, context: model.FrameContext, camera: int, depth_units: int, timestamp: int):
    """A point on a camera's axis whose first pass sees exactly the given depth."""
    mount = case.rig[camera]
    poses = context.poses(camera)
    guess = mount.guess
    depth = depth_units / METRE
    for _ in range(40):
        vehicle = mount.to_vehicle((0.01, 0.02, depth))
        world = case.trajectory.to_world(vehicle, mount.group_time(context.start_time, 8 * guess))
        beat = case.beat(world, timestamp)
        staged, mask = context.stage(beat)
        if not (mask >> camera) & 1:
            return None
        first = model.projection_pass(staged, poses[guess], context.intrinsics[camera])
        if first.z == depth_units:
            return beat
        depth += (depth_units - first.z) / METRE
    return None


def view_rig() -> List[CameraMount]:
    """The surround cameras turned by two places, so that planes 0 and 1 of each camera register
    take the coefficient signs that the surround order gives the opposite camera."""
    rig = surround_rig()
    return rig[2:] + rig[:2]


def plane_sum(plane: model.Plane, staged: Tuple[int, int, int]) -> int:
    return plane.a * staged[0] + plane.b * staged[1] + plane.c * staged[2] + plane.d


def staged_at(context: model.FrameContext, point: Sequence[int], timestamp: int) -> Tuple[int, int, int]:
    beat = model.RadarBeat(data=model.radar_word(point[0], point[1], point[2], timestamp & model.MASK32),
                           last=False)
    return context.stage(beat)[0]


def capture_point(context: model.FrameContext, staged: Tuple[int, int, int], timestamp: int):
    """The radar position that motion compensation moves exactly onto staged, if there is one."""
    point = list(staged)
    for _ in range(8):
        moved = staged_at(context, point, timestamp)
        if moved == staged:
            return point
        point = [value + want - got for value, want, got in zip(point, staged, moved)]
    return None


def nearest_sum(plane: model.Plane, inside: bool) -> int:
    """The plane sum nearest to zero on one side. Sums step by the coefficients' common divisor."""
    step = math.gcd(plane.a, plane.b, plane.c)
    lowest = plane.d % step
    return lowest if inside else lowest - step


def plane_solutions(plane: model.Plane, near: Tuple[float, float, float], value: int, reach: int = 70):
    """Integer positions with a plane sum of exactly value, nearest to near first.

    The coordinate with the smallest nonzero coefficient is solved for, the other two are
    stepped over a window around near.
    """
    coefficients = (plane.a, plane.b, plane.c)
    solved = min((index for index in range(3) if coefficients[index]), key=lambda index: abs(coefficients[index]))
    free = [index for index in range(3) if index != solved]
    centre = [round(value_near) for value_near in near]
    found = []
    for first in range(centre[free[0]] - reach, centre[free[0]] + reach + 1):
        for second in range(centre[free[1]] - reach, centre[free[1]] + reach + 1):
            rest = value - plane.d - coefficients[free[0]] * first - coefficients[free[1]] * second
            if rest % coefficients[solved]:
                continue
            position = [0, 0, 0]
            position[free[0]] = first
            position[free[1]] = second
            position[solved] = rest // coefficients[solved]
            distance = sum((position[index] - near[index]) ** 2 for index in range(3))
            found.append((distance, tuple(position)))
    found.sort()
    return [position for _, position in found]


def boundary_point(case: Case, context: model.FrameContext, camera: int, plane_index: int, value: int,
                   timestamp: int) -> Optional[model.RadarBeat]:
    """A point whose staged position gives exactly value in one plane of a camera, inside its other planes."""
    mount = case.rig[camera]
    planes = context.geometries[camera].planes
    plane = planes[plane_index]
    normal = (plane.a, plane.b, plane.c)
    weight = sum(component * component for component in normal)
    for depth in (12.0, 8.0, 18.0, 25.0):
        start = staged_at(context, [round(METRE * component) for component in mount.to_vehicle((0.0, 0.0, depth))],
                          timestamp)
        step = (plane_sum(plane, start) - value) / weight
        near = tuple(component - step * direction for component, direction in zip(start, normal))
        for staged in plane_solutions(plane, near, value)[:40]:
            others = all(other.holds(staged) for index, other in enumerate(planes) if index != plane_index)
            if not others:
                continue
            point = capture_point(context, staged, timestamp)
            if point is None:
                continue
            beat = model.RadarBeat(data=model.radar_word(point[0], point[1], point[2], timestamp & model.MASK32,
                                                         rcs=case.rng.randrange(-2048, 2048)),
                                   last=False)
            found, mask = context.stage(beat)
            if found == staged and (mask >> camera) & 1 == int(value >= 0):
                return beat
    return None


def build_view() -> Case:
    """Points on both sides of every field-of-view plane, and a few painted points of each camera."""
    start_time = 0x3D6A_1C00 + 0x5B
    rig = view_rig()
    jobs = [(camera, "plane", (plane_index, inside)) for camera in range(model.CAMERAS)
            for plane_index in range(4) for inside in (True, False)]
    jobs += [(camera, "inside", index) for camera in range(model.CAMERAS) for index in range(6)]
    window = exposure_window(start_time, rig, 23 * len(jobs))
    case = Case("view", 59, surround_trajectory(start_time), rig, window)
    rng = case.rng
    rng.shuffle(jobs)
    context = case.context(start_time)

    beats = []
    for camera, kind, value in jobs:
        timestamp = start_time + 23 * len(beats)
        if kind == "plane":
            plane_index, inside = value
            target = nearest_sum(context.geometries[camera].planes[plane_index], inside)
            beat = boundary_point(case, context, camera, plane_index, target, timestamp)
            if beat is None:
                raise ValueError(f"view: no point at {target} in plane {plane_index} of camera {camera}")
        else:
            mount = case.rig[camera]
            while True:
                target = (rng.uniform(100, 1820), rng.uniform(40, 980))
                depth = rng.uniform(5.0, 40.0)
                vehicle = mount.to_vehicle(mount.ray(target[0], target[1], depth))
                world = case.trajectory.to_world(vehicle, mount.group_time(start_time, target[1]))
                beat = case.beat(world, timestamp)
                mask, projections = context.evaluate(beat)
                if camera in projections and projections[camera].painted:
                    break
        beats.append(beat)
    case.add_frame(beats)
    return case


def build_passes() -> Case:
    """One-, two- and three-pass points of every camera in one frame, one camera with its own guess."""
    start_time = 0x1C0F_E000 + 0x2D0
    rig = surround_rig()
    window = exposure_window(start_time, rig, 5000)
    rig[2].guess = 40
    case = Case("passes", 41, surround_trajectory(start_time), rig, window)
    rng = case.rng
    context = case.context(start_time)
    per_kind = 110
    kinds = [(camera, passes) for camera in range(model.CAMERAS) for passes in (1, 2, 3)]
    plan = [kind for kind in kinds for _ in range(per_kind)]
    rng.shuffle(plan)

    beats = []
    for index, (camera, passes) in enumerate(plan):
        timestamp = start_time + 9 * index
        mount = case.rig[camera]
        while True:
            if passes == 1:
                row = 8 * mount.guess + rng.uniform(0.5, 7.5)
            elif passes == 2:
                row = rng.uniform(20, 1000)
            else:
                group = rng.randrange(1, 127)
                row = 8 * group + (rng.uniform(-2.5, 0.0) if group > mount.guess else rng.uniform(0.0, 2.5))
            target = (rng.uniform(200, 1720), row)
            depth = rng.uniform(5.0, 40.0)
            vehicle = mount.to_vehicle(mount.ray(target[0], target[1], depth))
            world = case.trajectory.to_world(vehicle, mount.group_time(start_time, target[1]))
            beat = case.beat(world, timestamp)
            mask, projections = context.evaluate(beat)
            projection = projections.get(camera)
            if projection and projection.painted and projection.passes == passes:
                break
        beats.append(beat)
    case.add_frame(beats)
    return case


def build_odometry() -> Case:
    """Fast turning and climbing across the 32-bit time wrap, with entries rewritten through ODO_LOAD."""
    start_time = (1 << 32) - 9000
    window = exposure_window(start_time, surround_rig(), 45000)
    trajectory = Trajectory(epoch=start_time, origin=(20410.0, -17333.0, -240.0), heading=2.71, speed=24.0,
                            yaw_rate=-0.55, climb=1.3, heave=0.06, heave_hz=1.1)
    case = Case("odometry", 53, trajectory, surround_rig(), window, reserved_bits=True)
    rng = case.rng

    frames = []
    frame_start = start_time
    for count, spacing in ((700, 40), (640, 45)):
        context = case.context(frame_start)
        beats = workload_points_small(case, context, frame_start, count, spacing)
        frames.append(beats)
        frame_start += 16000

    for frame in frames:
        case.add_frame(frame)
    before = run_copy(case)
    baseline = [[record.key() + (record.word(),) for record in result.records] for result in before]
    error = case.float_error(before)

    # Rewrite z, dz and dcos of three entries through the holding register. Only words 1, 4 and 7
    # are written, so the other words keep the loaded value.
    rewritten = []
    for slot in (frames[0][0].timestamp >> 10, (frames[0][len(frames[0]) // 2].timestamp >> 10) + 1,
                 frames[1][-1].timestamp >> 10):
        slot &= 0x3F
        case.write(model.ODO_INDEX_ADDRESS, slot)
        case.write(model.ODO_LOAD_ADDRESS, 0)
        entry = model.OdometryEntry.from_word(case.model.odometry[slot])
        changed = model.OdometryEntry(entry.x, entry.y, entry.z + rng.choice((-3, 3)), entry.cos, entry.sin,
                                      entry.dx, entry.dy, entry.dz + rng.choice((-2, 2)),
                                      entry.dcos + rng.choice((-4, 4)), entry.dsin, entry.reserved)
        word = changed.to_word()
        for index in (1, 4, 7):
            case.write(model.ODO_DATA_ADDRESS + index, (word >> (32 * index)) & model.MASK32)
        rewritten.append(slot)
    after = [[record.key() + (record.word(),) for record in result.records] for result in run_copy(case)]
    changed_records = sum(1 for before, now in zip(baseline, after) for old, new in zip(before, now) if old != new)
    changed_records += sum(abs(len(before) - len(now)) for before, now in zip(baseline, after))
    case.odometry_note = (f"  entries {rewritten} partly rewritten through ODO_LOAD, changing {changed_records} "
                          f"records; before the rewrite the landing error was at most {error[0]:.2f} px in u, "
                          f"{error[1]:.2f} px in v")
    return case


def run_copy(case: Case):
    copy = model.HermitModel()
    for address, data in case.writes:
        copy.write(address, data)
    beats = [beat for frame in case.frames for beat in frame]
    return copy.run(beats, case.maps)


def workload_points_small(case: Case, context: model.FrameContext, frame_start: int, count: int,
                          spacing: int) -> List[model.RadarBeat]:
    rng = case.rng
    camera_azimuth = [math.radians(mount.yaw) for mount in case.rig]
    beats = []
    while len(beats) < count:
        camera = len(beats) % model.CAMERAS
        point = random_point(rng, camera_azimuth[camera] + rng.uniform(-0.85, 0.85))
        world = case.trajectory.to_world(point, frame_start)
        beat = case.beat(world, frame_start + spacing * len(beats))
        _, mask = context.stage(beat)
        if mask:
            beats.append(beat)
    return beats


BUILDERS = {
    "workload": lambda: build_workload(False),
    "two_pass": lambda: build_exact_passes("two_pass", 17, 2, 2000),
    "three_pass": lambda: build_exact_passes("three_pass", 19, 3, 2000),
    "sorted": lambda: build_workload(True),
    "frames": build_frames,
    "edges": build_edges,
    "passes": build_passes,
    "odometry": build_odometry,
    "view": build_view,
}


def main(names: Sequence[str]):
    for name in names or BUILDERS:
        case = BUILDERS[name]()
        case.finish()
        note = getattr(case, "odometry_note", None)
        if note:
            print(note)


if __name__ == "__main__":
    main(sys.argv[1:])
