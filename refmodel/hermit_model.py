"""Bit-accurate reference model of the Hermit-PPU painting arithmetic and frame flow."""

from dataclasses import dataclass, field
from typing import List, Optional, Sequence, Tuple

CAMERAS = 4
POSE_GROUPS = 128
MAP_COLUMNS = 60
MAP_ROWS = 32
MAP_PIXELS = MAP_COLUMNS * MAP_ROWS
CHANNELS = 8
IMAGE_U_LIMIT = 1920 * 16
IMAGE_V_LIMIT = 1024 * 16
MIN_DEPTH = 128
MAX_PASSES = 3
HISTORY_ENTRIES = 64
MASK32 = (1 << 32) - 1

ID_VALUE = 0x48505055
CTRL_ADDRESS = 0x0001
ODO_INDEX_ADDRESS = 0x0004
ODO_LOAD_ADDRESS = 0x0005
ODO_DATA_ADDRESS = 0x0008
GEOMETRY_BASE = 0x0100
GEOMETRY_STRIDE = 0x20
PARTITION_BASE = 0x1000
PARTITION_STRIDE = 0x100
GUESS_RESET = 64

RADAR_EMPTY_BIT = 120
STAGE_MARKER_BIT = 124
RECORD_MARKER_BIT = 92
RECORD_VALID_BIT = 127


# Integer helpers

def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value: int, bits: int) -> int:
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def clamp(value: int, low: int, high: int) -> int:
    return min(max(value, low), high)


def bits_of(word: int, lsb: int, width: int) -> int:
    return (word >> lsb) & ((1 << width) - 1)


def signed_bits(word: int, lsb: int, width: int) -> int:
    return to_signed(word >> lsb, width)


# Odometry history

@dataclass(frozen=True)
class OdometryEntry:
    x: int
    y: int
    z: int
    cos: int
    sin: int
    dx: int
    dy: int
    dz: int
    dcos: int
    dsin: int
    reserved: int = 0

    @classmethod
    def from_word(cls, word: int) -> "OdometryEntry":
        return cls(
            x=signed_bits(word, 0, 24),
            y=signed_bits(word, 24, 24),
            z=signed_bits(word, 48, 24),
            cos=signed_bits(word, 72, 16),
            sin=signed_bits(word, 88, 16),
            dx=signed_bits(word, 104, 16),
            dy=signed_bits(word, 120, 16),
            dz=signed_bits(word, 136, 16),
            dcos=signed_bits(word, 152, 16),
            dsin=signed_bits(word, 168, 16),
            reserved=bits_of(word, 184, 72),
        )

    def to_word(self) -> int:
        word = 0
        word |= (self.x & 0xFFFFFF) << 0
        word |= (self.y & 0xFFFFFF) << 24
        word |= (self.z & 0xFFFFFF) << 48
        word |= (self.cos & 0xFFFF) << 72
        word |= (self.sin & 0xFFFF) << 88
        word |= (self.dx & 0xFFFF) << 104
        word |= (self.dy & 0xFFFF) << 120
        word |= (self.dz & 0xFFFF) << 136
        word |= (self.dcos & 0xFFFF) << 152
        word |= (self.dsin & 0xFFFF) << 168
        word |= (self.reserved & ((1 << 72) - 1)) << 184
        return word


@dataclass(frozen=True)
class VehiclePose:
    x: int
    y: int
    z: int
    cos: int
    sin: int

    def frame_pose_word(self) -> int:
        """Packed as on the intake's frame_pose output: x0, y0, z0 (26 bits), c0, s0 (16 bits)."""
        word = self.x & 0x3FFFFFF
        word |= (self.y & 0x3FFFFFF) << 26
        word |= (self.z & 0x3FFFFFF) << 52
        word |= (self.cos & 0xFFFF) << 78
        word |= (self.sin & 0xFFFF) << 94
        return word


def interpolate(history: Sequence[OdometryEntry], time: int) -> VehiclePose:
    time &= MASK32
    slot = (time >> 10) & 0x3F
    fraction = time & 0x3FF
    entry = history[slot]
    return VehiclePose(
        x=entry.x + ((entry.dx * fraction) >> 10),
        y=entry.y + ((entry.dy * fraction) >> 10),
        z=entry.z + ((entry.dz * fraction) >> 10),
        cos=saturate(entry.cos + ((entry.dcos * fraction) >> 10), 16),
        sin=saturate(entry.sin + ((entry.dsin * fraction) >> 10), 16),
    )


# Motion compensation

def compensate(point: Tuple[int, int, int], capture: VehiclePose,
               frame_start: VehiclePose) -> Tuple[int, int, int]:
    px, py, pz = point
    c0 = frame_start.cos
    s0 = frame_start.sin
    ci = capture.cos
    si = capture.sin

    cr = saturate((c0 * ci + s0 * si) >> 14, 16)
    sr = saturate((c0 * si - s0 * ci) >> 14, 16)

    dx = saturate(capture.x - frame_start.x, 20)
    dy = saturate(capture.y - frame_start.y, 20)
    dz = saturate(capture.z - frame_start.z, 20)
    tx = saturate((c0 * dx + s0 * dy) >> 14, 20)
    ty = saturate((c0 * dy - s0 * dx) >> 14, 20)

    qx = saturate(((cr * px - sr * py) >> 14) + tx, 20)
    qy = saturate(((sr * px + cr * py) >> 14) + ty, 20)
    qz = saturate(pz + dz, 20)
    return qx, qy, qz


# Field-of-view test

@dataclass(frozen=True)
class Plane:
    a: int
    b: int
    c: int
    d: int

    def register_words(self) -> Tuple[int, int]:
        coefficients = (self.a & 0xFF) | ((self.b & 0xFF) << 8) | ((self.c & 0xFF) << 16)
        return coefficients, self.d & 0xFFFFFF

    def holds(self, point: Tuple[int, int, int]) -> bool:
        qx, qy, qz = point
        return self.a * qx + self.b * qy + self.c * qz + self.d >= 0


def camera_sees(point: Tuple[int, int, int], planes: Sequence[Plane]) -> bool:
    return all(plane.holds(point) for plane in planes)


# Camera pose of one exposure group

@dataclass(frozen=True)
class CameraGeometry:
    rotation: Tuple[Tuple[int, int, int], ...]
    translation: Tuple[int, int, int]
    exposure_offset: int
    group_period: int
    planes: Tuple[Plane, ...]


@dataclass(frozen=True)
class Pose:
    rotation: Tuple[Tuple[int, int, int], ...]
    translation: Tuple[int, int, int]

    def word(self) -> int:
        values = [value for row in self.rotation for value in row] + list(self.translation)
        word = 0
        for index, value in enumerate(values):
            word |= (value & 0xFFFF) << (16 * index)
        return word

    @classmethod
    def from_word(cls, word: int) -> "Pose":
        values = [signed_bits(word, 16 * index, 16) for index in range(12)]
        rotation = (tuple(values[0:3]), tuple(values[3:6]), tuple(values[6:9]))
        return cls(rotation=rotation, translation=tuple(values[9:12]))


def group_time(frame_start_time: int, geometry: CameraGeometry, group: int) -> int:
    return (frame_start_time + geometry.exposure_offset + group * geometry.group_period) & MASK32


def camera_pose(history: Sequence[OdometryEntry], frame_start_time: int,
                frame_start: VehiclePose, geometry: CameraGeometry, group: int) -> Pose:
    at_group = interpolate(history, group_time(frame_start_time, geometry, group))
    c0 = frame_start.cos
    s0 = frame_start.sin
    ct = at_group.cos
    st = at_group.sin

    cr = saturate((c0 * ct + s0 * st) >> 14, 16)
    sr = saturate((s0 * ct - c0 * st) >> 14, 16)

    dx = saturate(frame_start.x - at_group.x, 20)
    dy = saturate(frame_start.y - at_group.y, 20)
    dz = saturate(frame_start.z - at_group.z, 20)
    ux = saturate((ct * dx + st * dy) >> 14, 20)
    uy = saturate((ct * dy - st * dx) >> 14, 20)
    uz = dz

    rotation = []
    translation = []
    for row in range(3):
        e0, e1, e2 = geometry.rotation[row]
        rotation.append((
            saturate((e0 * cr + e1 * sr) >> 14, 16),
            saturate((e1 * cr - e0 * sr) >> 14, 16),
            e2,
        ))
        moved = (e0 * ux + e1 * uy + e2 * uz) >> 14
        translation.append(saturate(moved + geometry.translation[row], 16))
    return Pose(rotation=tuple(rotation), translation=tuple(translation))


def pose_table(history: Sequence[OdometryEntry], frame_start_time: int,
               frame_start: VehiclePose, geometry: CameraGeometry) -> List[Pose]:
    return [camera_pose(history, frame_start_time, frame_start, geometry, group)
            for group in range(POSE_GROUPS)]


# Projection pass

@dataclass(frozen=True)
class Intrinsics:
    fx: int
    fy: int
    cx: int
    cy: int
    guess: int = GUESS_RESET


def reciprocal(depth: int) -> Tuple[int, int]:
    """Returns (n, W) with W close to 2^(16+n) / depth, for depth >= MIN_DEPTH."""
    lead = depth.bit_length() - 1
    if lead >= 15:
        mantissa = depth >> (lead - 15)
    else:
        mantissa = depth << (15 - lead)
    index = (mantissa >> 8) & 0x7F
    seed = (1 << 31) // ((1 << 15) + 256 * index + 128)
    error = (1 << 32) - mantissa * seed
    refined = (seed * error) >> 31
    return lead, refined


@dataclass(frozen=True)
class PassResult:
    x: int
    y: int
    z: int
    behind: bool
    u: int = 0
    v: int = 0
    group: int = 0


def projection_pass(point: Tuple[int, int, int], pose: Pose, intrinsics: Intrinsics) -> PassResult:
    px, py, pz = point
    camera = []
    for row in range(3):
        r0, r1, r2 = pose.rotation[row]
        camera.append(saturate(((r0 * px + r1 * py + r2 * pz) >> 14) + pose.translation[row], 24))
    x, y, z = camera
    if z < MIN_DEPTH:
        return PassResult(x=x, y=y, z=z, behind=True)

    lead, inverse = reciprocal(z)
    qu = saturate((x * inverse) >> lead, 20)
    qv = saturate((y * inverse) >> lead, 20)
    u = saturate(intrinsics.cx + ((intrinsics.fx * qu) >> 16), 16)
    v = saturate(intrinsics.cy + ((intrinsics.fy * qv) >> 16), 16)
    group = clamp((v >> 4) >> 3, 0, POSE_GROUPS - 1)
    return PassResult(x=x, y=y, z=z, behind=False, u=u, v=v, group=group)


@dataclass(frozen=True)
class Projection:
    painted: bool
    behind: bool
    passes: int
    u: int
    v: int
    groups: Tuple[int, ...]


def inside_image(u: int, v: int) -> bool:
    return 0 <= u < IMAGE_U_LIMIT and 0 <= v < IMAGE_V_LIMIT


def project(point: Tuple[int, int, int], poses: Sequence[Pose], intrinsics: Intrinsics) -> Projection:
    guess = intrinsics.guess & 0x7F
    groups = [guess]
    for passes in range(1, MAX_PASSES + 1):
        result = projection_pass(point, poses[guess], intrinsics)
        if result.behind:
            return Projection(painted=False, behind=True, passes=passes, u=0, v=0, groups=tuple(groups))
        groups.append(result.group)
        if result.group == guess or passes == MAX_PASSES:
            break
        guess = result.group
    painted = inside_image(result.u, result.v)
    return Projection(painted=painted, behind=False, passes=passes, u=result.u, v=result.v,
                      groups=tuple(groups))


# Bilinear gather

def pixel_channels(word: int) -> List[int]:
    return [signed_bits(word, 8 * channel, 8) for channel in range(CHANNELS)]


def gather(u: int, v: int, feature_map: Sequence[int]) -> List[int]:
    gx = u - 256
    gy = v - 256
    c0 = gx >> 9
    r0 = gy >> 9
    wx = (gx >> 1) & 0xFF
    wy = (gy >> 1) & 0xFF

    column_a = clamp(c0, 0, MAP_COLUMNS - 1)
    column_b = clamp(c0 + 1, 0, MAP_COLUMNS - 1)
    row_a = clamp(r0, 0, MAP_ROWS - 1)
    row_b = clamp(r0 + 1, 0, MAP_ROWS - 1)

    w00 = ((256 - wx) * (256 - wy)) >> 8
    w01 = (wx * (256 - wy)) >> 8
    w10 = ((256 - wx) * wy) >> 8
    w11 = (wx * wy) >> 8

    f00 = pixel_channels(feature_map[row_a * MAP_COLUMNS + column_a])
    f01 = pixel_channels(feature_map[row_a * MAP_COLUMNS + column_b])
    f10 = pixel_channels(feature_map[row_b * MAP_COLUMNS + column_a])
    f11 = pixel_channels(feature_map[row_b * MAP_COLUMNS + column_b])

    out = []
    for channel in range(CHANNELS):
        total = (w00 * f00[channel] + w01 * f01[channel]
                 + w10 * f10[channel] + w11 * f11[channel])
        out.append(saturate((total + 128) >> 8, 8))
    return out


def bank_location(row: int, column: int) -> Tuple[int, int]:
    """Feature bank and bank address of map pixel (row, column)."""
    return 2 * (row % 2) + (column % 2), 30 * (row // 2) + column // 2


# Records and packing

@dataclass(frozen=True)
class Record:
    frame: int
    camera: int
    sequence: int
    passes: int
    u: int
    v: int
    channels: Tuple[int, ...]

    def word(self) -> int:
        word = 0
        for channel, value in enumerate(self.channels):
            word |= (value & 0xFF) << (8 * channel)
        word |= (self.sequence & 0xFFFF) << 64
        word |= (self.frame & 0xFF) << 80
        word |= (self.camera & 0x3) << 88
        word |= (self.passes & 0x3) << 90
        word |= (self.u & 0x7FF) << 93
        word |= (self.v & 0x3FF) << 104
        word |= 1 << RECORD_VALID_BIT
        return word

    def key(self) -> Tuple[int, int, int]:
        return self.frame, self.camera, self.sequence


def marker_record(frame: int) -> int:
    """End-of-frame marker as a partition returns it on ret_data."""
    return ((frame & 0xFF) << 80) | (1 << RECORD_MARKER_BIT) | (1 << RECORD_VALID_BIT)


def pack_frame(record_words: Sequence[int]) -> List[Tuple[int, bool]]:
    """Beats of one frame on paint_ for the given record order: (tdata, tlast).

    The last beat carries the odd record with an empty upper half, or is wholly
    empty for an even count. Empty halves are all zero.
    """
    beats = []
    index = 0
    while len(record_words) - index >= 2:
        beats.append((record_words[index] | (record_words[index + 1] << 128), False))
        index += 2
    if index < len(record_words):
        beats.append((record_words[index], True))
    else:
        beats.append((0, True))
    return beats


# Radar beats and staging words

@dataclass(frozen=True)
class RadarBeat:
    data: int
    last: bool

    @property
    def empty(self) -> bool:
        return bool((self.data >> RADAR_EMPTY_BIT) & 1)

    @property
    def timestamp(self) -> int:
        return bits_of(self.data, 60, 32)

    @property
    def point(self) -> Tuple[int, int, int]:
        return signed_bits(self.data, 0, 20), signed_bits(self.data, 20, 20), signed_bits(self.data, 40, 20)

    def line(self) -> int:
        return (int(self.last) << 128) | self.data


def radar_word(x: int, y: int, z: int, timestamp: int, velocity: int = 0, rcs: int = 0,
               flags: int = 0) -> int:
    word = x & 0xFFFFF
    word |= (y & 0xFFFFF) << 20
    word |= (z & 0xFFFFF) << 40
    word |= (timestamp & MASK32) << 60
    word |= (velocity & 0xFFFF) << 92
    word |= (rcs & 0xFFF) << 108
    word |= (flags & 0xFF) << 120
    return word


def staging_word(point: Tuple[int, int, int], sequence: int, frame: int, mask: int,
                 radar_data: int) -> int:
    qx, qy, qz = point
    word = qx & 0xFFFFF
    word |= (qy & 0xFFFFF) << 20
    word |= (qz & 0xFFFFF) << 40
    word |= (sequence & 0xFFFF) << 60
    word |= (frame & 0xFF) << 76
    word |= (mask & 0xF) << 84
    word |= bits_of(radar_data, 92, 16) << 88
    word |= bits_of(radar_data, 108, 12) << 104
    word |= bits_of(radar_data, 120, 8) << 116
    return word


def staging_marker(frame: int) -> int:
    return ((frame & 0xFF) << 76) | (0xF << 84) | (1 << STAGE_MARKER_BIT)


# Frame-level model

@dataclass
class PointOutcome:
    sequence: int
    staged: Tuple[int, int, int]
    mask: int
    projections: dict


@dataclass
class FrameResult:
    number: int
    start_time: int
    frame_start: VehiclePose
    points: List[PointOutcome] = field(default_factory=list)
    records: List[Record] = field(default_factory=list)
    hits: List[int] = field(default_factory=lambda: [0] * CAMERAS)
    painted: List[int] = field(default_factory=lambda: [0] * CAMERAS)
    dropped: List[int] = field(default_factory=lambda: [0] * CAMERAS)
    behind: List[int] = field(default_factory=lambda: [0] * CAMERAS)
    staging: List[int] = field(default_factory=list)

    def sorted_records(self) -> List[Record]:
        return sorted(self.records, key=Record.key)


def split_frames(beats: Sequence[RadarBeat]) -> List[List[RadarBeat]]:
    frames = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            frames.append(current)
            current = []
    if current:
        raise ValueError("radar stream ends without radar_tlast")
    return frames


class HermitModel:
    """Registers, odometry history and frame flow of the block as seen at its ports."""

    def __init__(self):
        self.odometry = [0] * HISTORY_ENTRIES
        self.reset()

    def reset(self, keep_odometry: bool = True):
        if not keep_odometry:
            self.odometry = [0] * HISTORY_ENTRIES
        self.ctrl = 0xF
        self.odo_index = 0
        self.holding = [0] * 8
        self.geometry_registers = [[0] * GEOMETRY_STRIDE for _ in range(CAMERAS)]
        self.partition_registers = [[0, 0, 0, 0, GUESS_RESET] for _ in range(CAMERAS)]
        self.frame_number = 0
        self.points_accepted = 0
        self.frames_done = 0
        self.painted_total = [0] * CAMERAS
        self.dropped_total = [0] * CAMERAS

    # Register port

    def write(self, address: int, data: int):
        data &= MASK32
        if address == CTRL_ADDRESS:
            self.ctrl = data & 0xF
        elif address == ODO_INDEX_ADDRESS:
            self.odo_index = data & 0x3F
        elif address == ODO_LOAD_ADDRESS:
            entry = self.odometry[self.odo_index]
            self.holding = [(entry >> (32 * word)) & MASK32 for word in range(8)]
        elif ODO_DATA_ADDRESS <= address < ODO_DATA_ADDRESS + 8:
            word = address - ODO_DATA_ADDRESS
            self.holding[word] = data
            if word == 7:
                self.odometry[self.odo_index] = sum(value << (32 * index)
                                                    for index, value in enumerate(self.holding))
                self.odo_index = (self.odo_index + 1) & 0x3F
        elif GEOMETRY_BASE <= address < GEOMETRY_BASE + CAMERAS * GEOMETRY_STRIDE:
            camera, offset = divmod(address - GEOMETRY_BASE, GEOMETRY_STRIDE)
            if offset <= 0x0D or 0x10 <= offset <= 0x17:
                self.geometry_registers[camera][offset] = data
        elif PARTITION_BASE <= address < PARTITION_BASE + CAMERAS * PARTITION_STRIDE:
            camera, offset = divmod(address - PARTITION_BASE, PARTITION_STRIDE)
            if offset <= 4:
                self.partition_registers[camera][offset] = data

    def read(self, address: int) -> Optional[int]:
        """Register value after the frames run so far, or None where it depends on timing."""
        if address == 0x0000:
            return ID_VALUE
        if address == CTRL_ADDRESS:
            return self.ctrl
        if address == 0x0002:
            return (self.frames_done & 0xFF) | ((self.frame_number & 0xFF) << 8)
        if address == 0x0003:
            return self.points_accepted & MASK32
        if address == ODO_INDEX_ADDRESS:
            return self.odo_index
        if ODO_DATA_ADDRESS <= address < ODO_DATA_ADDRESS + 8:
            return self.holding[address - ODO_DATA_ADDRESS]
        if GEOMETRY_BASE <= address < GEOMETRY_BASE + CAMERAS * GEOMETRY_STRIDE:
            camera, offset = divmod(address - GEOMETRY_BASE, GEOMETRY_STRIDE)
            return self.geometry_registers[camera][offset]
        if PARTITION_BASE <= address < PARTITION_BASE + CAMERAS * PARTITION_STRIDE:
            camera, offset = divmod(address - PARTITION_BASE, PARTITION_STRIDE)
            if offset <= 4:
                return self.partition_registers[camera][offset]
            if offset == 8:
                return self.painted_total[camera] & MASK32
            if offset == 9:
                return self.dropped_total[camera] & MASK32
            if offset == 0x0A:
                return None
        return 0

    # Decoded settings

    def history(self) -> List[OdometryEntry]:
        return [OdometryEntry.from_word(word) for word in self.odometry]

    def geometry(self, camera: int) -> CameraGeometry:
        registers = self.geometry_registers[camera]
        rotation = tuple(tuple(to_signed(registers[3 * row + column], 16) for column in range(3))
                         for row in range(3))
        translation = tuple(to_signed(registers[9 + index], 16) for index in range(3))
        planes = []
        for index in range(4):
            coefficients = registers[0x10 + index]
            planes.append(Plane(
                a=signed_bits(coefficients, 0, 8),
                b=signed_bits(coefficients, 8, 8),
                c=signed_bits(coefficients, 16, 8),
                d=signed_bits(registers[0x14 + index], 0, 24),
            ))
        return CameraGeometry(
            rotation=rotation,
            translation=translation,
            exposure_offset=to_signed(registers[0x0C], 32),
            group_period=registers[0x0D] & 0xFFFF,
            planes=tuple(planes),
        )

    def intrinsics(self, camera: int) -> Intrinsics:
        fx, fy, cx, cy, guess = self.partition_registers[camera]
        return Intrinsics(fx=fx & 0xFFFF, fy=fy & 0xFFFF, cx=to_signed(cx, 16), cy=to_signed(cy, 16),
                          guess=guess & 0x7F)

    # Frames

    def context(self, start_time: int) -> "FrameContext":
        return FrameContext(
            history=self.history(),
            start_time=start_time,
            geometries=[self.geometry(camera) for camera in range(CAMERAS)],
            intrinsics=[self.intrinsics(camera) for camera in range(CAMERAS)],
            enabled=self.ctrl,
        )

    def run(self, beats: Sequence[RadarBeat], maps: Sequence[Sequence[Sequence[int]]]) -> List[FrameResult]:
        """Paints every frame of the beat stream. maps[k][n] is camera k's map for frame n of this run."""
        results = []
        for index, frame_beats in enumerate(split_frames(beats)):
            feature_maps = [maps[camera][index] for camera in range(CAMERAS)]
            results.append(self.paint_frame(frame_beats, feature_maps))
        return results

    def paint_frame(self, frame_beats: Sequence[RadarBeat], feature_maps) -> FrameResult:
        number = self.frame_number
        context = self.context(frame_beats[0].timestamp)
        result = FrameResult(number=number, start_time=context.start_time, frame_start=context.frame_start)

        sequence = 0
        for beat in frame_beats:
            if beat.empty:
                continue
            staged, mask = context.stage(beat)
            outcome = PointOutcome(sequence=sequence, staged=staged, mask=mask, projections={})
            result.staging.append(staging_word(staged, sequence, number, mask, beat.data))

            for camera in range(CAMERAS):
                if not (mask >> camera) & 1:
                    continue
                projection = context.project(camera, staged)
                outcome.projections[camera] = projection
                result.hits[camera] += 1
                if projection.painted:
                    channels = tuple(gather(projection.u, projection.v, feature_maps[camera]))
                    result.records.append(Record(
                        frame=number, camera=camera, sequence=sequence, passes=projection.passes,
                        u=projection.u >> 4, v=projection.v >> 4, channels=channels))
                    result.painted[camera] += 1
                else:
                    result.dropped[camera] += 1
                    if projection.behind:
                        result.behind[camera] += 1

            result.points.append(outcome)
            sequence = (sequence + 1) & 0xFFFF
            self.points_accepted += 1

        result.staging.append(staging_marker(number))
        for camera in range(CAMERAS):
            self.painted_total[camera] += result.painted[camera]
            self.dropped_total[camera] += result.dropped[camera]
        self.frame_number = (self.frame_number + 1) & 0xFF
        self.frames_done = (self.frames_done + 1) & 0xFF
        return result


class FrameContext:
    """Frame-start pose and pose tables of one frame, for staging and projecting its points."""

    def __init__(self, history, start_time, geometries, intrinsics, enabled):
        self.history = history
        self.start_time = start_time & MASK32
        self.frame_start = interpolate(history, self.start_time)
        self.geometries = geometries
        self.intrinsics = intrinsics
        self.enabled = enabled
        self._poses = [None] * CAMERAS

    def poses(self, camera: int) -> List[Pose]:
        if self._poses[camera] is None:
            self._poses[camera] = pose_table(self.history, self.start_time, self.frame_start,
                                             self.geometries[camera])
        return self._poses[camera]

    def stage(self, beat: RadarBeat) -> Tuple[Tuple[int, int, int], int]:
        capture = interpolate(self.history, beat.timestamp)
        staged = compensate(beat.point, capture, self.frame_start)
        mask = 0
        for camera in range(CAMERAS):
            if (self.enabled >> camera) & 1 and camera_sees(staged, self.geometries[camera].planes):
                mask |= 1 << camera
        return staged, mask

    def project(self, camera: int, staged: Tuple[int, int, int]) -> Projection:
        return project(staged, self.poses(camera), self.intrinsics[camera])

    def evaluate(self, beat: RadarBeat) -> Tuple[int, dict]:
        staged, mask = self.stage(beat)
        projections = {camera: self.project(camera, staged)
                       for camera in range(CAMERAS) if (mask >> camera) & 1}
        return mask, projections
