#!/usr/bin/env python3
"""Reference model of Sabaean-EGF at the level of its ports and registers.

The model follows the interface specification. It is event ordered, not cycle
accurate: every detection beat, register access and timeout is applied in the
order given, and the merger then runs until nothing more can be released or
closed. Stimulus that depends on exact cycles (a timeout against a beat, a
drained write against a release) must be arranged so that this order is the
only one possible, or the caller must enumerate the alternatives.
"""

import math
import sys

MASK32 = 0xFFFFFFFF
GRID_ROWS = 256
GRID_COLS = 128
WORD_CELLS = 32
CELL_UNITS = 80
FOOTPRINT = 8
RADARS = 4
FIRST_ROW_LATENCY = 17
ID_VALUE = 0x45474601
DEFAULT_WEIGHTS = [32, 96, 192, 255, 255, 192, 96, 32]


# fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def time_diff(a, b):
    return to_signed(a - b, 32)


def is_before(a, b):
    return time_diff(a, b) < 0


def round_shift(value, shift):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def saturate(value, limit=127):
    return max(-limit, min(limit, value))


# time correction

def correct_time(timestamp, offset, drift, reference):
    elapsed = time_diff(timestamp, reference)
    term = round_shift(elapsed * to_signed(drift, 32), 32)
    return (timestamp + offset + term) & MASK32


# sine table and interpolation

def quarter_table():
    return [int(math.floor(16384 * math.sin(2 * math.pi * k / 256) + 0.5)) for k in range(65)]


QUARTER = quarter_table()


def sine_entry(k):
    k %= 256
    if k <= 64:
        return QUARTER[k]
    if k <= 128:
        return QUARTER[128 - k]
    if k <= 192:
        return -QUARTER[k - 128]
    return -QUARTER[256 - k]


def sine(angle):
    angle &= 0xFFFF
    k = angle >> 8
    fraction = angle & 0xFF
    low = sine_entry(k)
    high = sine_entry(k + 1)
    return low + round_shift((high - low) * fraction, 8)


def cosine(angle):
    return sine((angle + 16384) & 0xFFFF)


# compensation and sensor model

def footprint_anchor(detection, epoch_end, ego, pose, origin):
    """Return (row, col) of the footprint centre for one released detection."""
    xe, ye = compensated_point(detection, epoch_end, ego, pose)
    origin_x, origin_y = origin
    return (xe - origin_x) // CELL_UNITS, (ye - origin_y) // CELL_UNITS


def compensated_point(detection, epoch_end, ego, pose):
    """Return (xe, ye), the detection in the vehicle frame at the epoch end."""
    time, azimuth, rho = detection
    velocity_x, velocity_y, yaw_rate = ego
    mount_x, mount_y, mount_yaw = pose

    dt = time_diff(epoch_end, time)
    phi = (azimuth + mount_yaw) & 0xFFFF
    x = mount_x + round_shift(rho * cosine(phi), 14)
    y = mount_y + round_shift(rho * sine(phi), 14)
    dx = round_shift(velocity_x * dt, 21)
    dy = round_shift(velocity_y * dt, 21)
    psi = round_shift(yaw_rate * dt, 20) & 0xFFFF
    xr = x - dx
    yr = y - dy
    xe = round_shift(cosine(psi) * xr, 14) + round_shift(sine(psi) * yr, 14)
    ye = round_shift(cosine(psi) * yr, 14) - round_shift(sine(psi) * xr, 14)
    return xe, ye


def range_bin(rho):
    return min(rho >> 11, 15)


def footprint_deltas(increment, row_weight, col_weight):
    deltas = []
    for m in range(FOOTPRINT):
        row_product = round_shift(increment * row_weight[m], 8)
        deltas.append([round_shift(row_product * col_weight[n], 8) for n in range(FOOTPRINT)])
    return deltas


def age_cell(cell, factor):
    return round_shift(cell * factor, 8)


ZERO_WORDS = [0] * (GRID_ROWS * GRID_COLS // WORD_CELLS)


def grid_words(grid):
    """Return the 1024 words of a pass as integers, cell c of a word in bits 8c+7:8c."""
    words = []
    for row in range(GRID_ROWS):
        for word in range(GRID_COLS // WORD_CELLS):
            value = 0
            for cell in range(WORD_CELLS):
                value |= (grid[row][word * WORD_CELLS + cell] & 0xFF) << (8 * cell)
            words.append(value)
    return words


# register map

REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_EPOCH_END0 = 0x00C
REG_EPOCH_LEN = 0x010
REG_TIMEOUT = 0x014
REG_AGING = 0x018
REG_GRID_ORIGIN_X = 0x01C
REG_GRID_ORIGIN_Y = 0x020
REG_LATENCY = 0x024
REG_EPOCH_COUNT = 0x028
REG_RELEASE_COUNT = 0x02C
REG_EGO_VX = 0x030
REG_EGO_VY = 0x034
REG_EGO_YAW_RATE = 0x038
REG_RADAR_ENABLE = 0x03C
REG_RADAR_BASE = 0x040
REG_RADAR_STRIDE = 0x020
RADAR_OFFSET = 0x0
RADAR_DRIFT = 0x4
RADAR_REF = 0x8
RADAR_SNR_MIN = 0xC
RADAR_MOUNT_X = 0x10
RADAR_MOUNT_Y = 0x14
RADAR_MOUNT_YAW = 0x18
REG_DROPS = 0x0C0
REG_DROP_WEAK = 0x0D0
REG_UPDATE_ROWS = 0x0E0
REG_UPDATE_CYCLES = 0x0E4
REG_ROW_WEIGHT = 0x100
REG_COL_WEIGHT = 0x108
REG_INCREMENT = 0x200

START = 1
COMMIT_TIME = 2
COMMIT_EGO = 4
COMMIT_POSE = 8

OKAY = 0
SLVERR = 2


def radar_register(radar, field):
    return REG_RADAR_BASE + REG_RADAR_STRIDE * radar + field


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, signed=False):
    values = [(word >> (8 * index)) & 0xFF for index in range(4)]
    if signed:
        values = [to_signed(value, 8) for value in values]
    return values


class Fuser:
    """Registers, ingress, queues, merger and grid of one block."""

    def __init__(self):
        self.passes = []
        self.releases = []
        self.reset_cfg()

    # resets

    def reset_cfg(self):
        self.start_pending = False
        self.epoch_end0 = 0
        self.epoch_len = 100000
        self.timeout = 1000000
        self.aging = 224
        self.origin = [-10240, -5120]
        self.ego_shadow = [0, 0, 0]
        self.ego_committed = [0, 0, 0]
        self.time_shadow = [[0, 0, 0] for _ in range(RADARS)]
        self.time_committed = [[0, 0, 0] for _ in range(RADARS)]
        self.snr_min = [0] * RADARS
        self.pose_shadow = [[0, 0, 0] for _ in range(RADARS)]
        self.pose_live = [[0, 0, 0] for _ in range(RADARS)]
        self.row_weight = list(DEFAULT_WEIGHTS)
        self.col_weight = list(DEFAULT_WEIGHTS)
        self.increment = [[8] * 16 for _ in range(RADARS)]
        self.radar_enable = 0xF
        self.reset_clk()

    def reset_clk(self):
        self.armed = False
        self.clearing = True
        self.port_waiting = []
        self.queues = [[] for _ in range(RADARS)]
        self.watermark = [None] * RADARS
        self.timed_out = [False] * RADARS
        self.floor = None
        self.epoch_end = None
        self.epoch_ego = [0, 0, 0]
        self.epoch_len_taken = self.epoch_len
        self.drop_old = [0] * RADARS
        self.drop_late = [0] * RADARS
        self.drop_weak = [0] * RADARS
        self.epoch_count = 0
        self.release_count = 0
        self.latency = 0
        self.update_rows = 0
        self.update_rows_history = []
        self.rows_this_epoch = 0
        self.grid = [[0] * GRID_COLS for _ in range(GRID_ROWS)]
        self.grid_touched = False
        self.held_writes = []

    # register access

    def read(self, address):
        address &= 0xFFC
        value = self._read_value(address)
        if value is None:
            return 0, SLVERR
        return value & MASK32, OKAY

    def _read_value(self, address):
        fixed = {
            REG_ID: ID_VALUE,
            REG_CONTROL: 0,
            REG_STATUS: self.status(),
            REG_EPOCH_END0: self.epoch_end0,
            REG_EPOCH_LEN: self.epoch_len,
            REG_TIMEOUT: self.timeout,
            REG_AGING: self.aging,
            REG_GRID_ORIGIN_X: self.origin[0],
            REG_GRID_ORIGIN_Y: self.origin[1],
            REG_LATENCY: self.latency,
            REG_EPOCH_COUNT: self.epoch_count & 0xFFFF,
            REG_RELEASE_COUNT: self.release_count & 0xFFFF,
            REG_EGO_VX: self.ego_shadow[0],
            REG_EGO_VY: self.ego_shadow[1],
            REG_EGO_YAW_RATE: self.ego_shadow[2],
            REG_RADAR_ENABLE: self.radar_enable,
            REG_UPDATE_ROWS: self.update_rows,
            REG_UPDATE_CYCLES: None,
            REG_ROW_WEIGHT: pack_bytes(self.row_weight[0:4]),
            REG_ROW_WEIGHT + 4: pack_bytes(self.row_weight[4:8]),
            REG_COL_WEIGHT: pack_bytes(self.col_weight[0:4]),
            REG_COL_WEIGHT + 4: pack_bytes(self.col_weight[4:8]),
        }
        if address in fixed:
            value = fixed[address]
            return 0 if value is None else value
        for radar in range(RADARS):
            base = radar_register(radar, 0)
            fields = {
                RADAR_OFFSET: self.time_shadow[radar][0],
                RADAR_DRIFT: self.time_shadow[radar][1],
                RADAR_REF: self.time_shadow[radar][2],
                RADAR_SNR_MIN: self.snr_min[radar],
                RADAR_MOUNT_X: self.pose_shadow[radar][0],
                RADAR_MOUNT_Y: self.pose_shadow[radar][1],
                RADAR_MOUNT_YAW: self.pose_shadow[radar][2],
            }
            if address - base in fields:
                return fields[address - base]
            if address == REG_DROPS + 4 * radar:
                return self.drop_old[radar] | (self.drop_late[radar] << 16)
            if address == REG_DROP_WEAK + 4 * radar:
                return self.drop_weak[radar]
            for quarter in range(4):
                if address == REG_INCREMENT + 0x10 * radar + 4 * quarter:
                    return pack_bytes(self.increment[radar][4 * quarter:4 * quarter + 4])
        return None

    def status(self):
        """Armed (bit 0) and every radar timed out with an empty queue (bit 6); LANES is left out."""
        silent = self.armed and all(self.is_timed_out(radar) for radar in range(RADARS)) and not any(self.queues)
        return (1 if self.armed else 0) | (0x40 if silent else 0)

    def write(self, address, data, strobe=0xF, apply_after=None):
        """Apply a register write and return its response.

        A drained write can be held until the merger has released a given
        number of detections in total (apply_after), which stands for the
        point at which the block paused for it.
        """
        address &= 0xFFC
        data &= MASK32
        if strobe != 0xF:
            return SLVERR
        if self._read_value(address) is None:
            return SLVERR
        if address in (REG_ID, REG_STATUS, REG_LATENCY, REG_EPOCH_COUNT, REG_RELEASE_COUNT,
                       REG_UPDATE_ROWS, REG_UPDATE_CYCLES):
            return SLVERR
        if REG_DROPS <= address < REG_DROPS + 0x20:
            return SLVERR
        if address == REG_EPOCH_LEN and (data == 0 or data > 0xFFFFF):
            return SLVERR
        if address == REG_TIMEOUT and data < 64:
            return SLVERR
        if apply_after is not None and self.is_drained(address, data):
            self.held_writes.append((apply_after, address, data))
            self.run()
            return OKAY
        self._apply_write(address, data)
        self.run()
        return OKAY

    @staticmethod
    def is_drained(address, data):
        if address in (REG_GRID_ORIGIN_X, REG_GRID_ORIGIN_Y):
            return True
        if REG_ROW_WEIGHT <= address < REG_ROW_WEIGHT + 0x10:
            return True
        if REG_INCREMENT <= address < REG_INCREMENT + 0x40:
            return True
        return address == REG_CONTROL and bool(data & COMMIT_POSE)

    def _apply_write(self, address, data):
        if address == REG_CONTROL:
            if data & COMMIT_TIME:
                self.time_committed = [list(entry) for entry in self.time_shadow]
            if data & COMMIT_EGO:
                self.ego_committed = list(self.ego_shadow)
            if data & COMMIT_POSE:
                self.pose_live = [list(entry) for entry in self.pose_shadow]
            if data & START and not self.armed:
                self.start_pending = True
                if not self.clearing:
                    self.clear_done()
        elif address == REG_EPOCH_END0:
            self.epoch_end0 = data
        elif address == REG_EPOCH_LEN:
            self.epoch_len = data
        elif address == REG_TIMEOUT:
            self.timeout = data & 0xFFFFFF
        elif address == REG_AGING:
            self.aging = data & 0xFF
        elif address == REG_RADAR_ENABLE:
            # a bit set again restarts that radar's timeout counter, as at arming
            for radar in range(RADARS):
                if data >> radar & 1 and not self.enabled(radar):
                    self.timed_out[radar] = False
            self.radar_enable = data & 0xF
        elif address == REG_GRID_ORIGIN_X:
            self.origin[0] = to_signed(data, 18)
        elif address == REG_GRID_ORIGIN_Y:
            self.origin[1] = to_signed(data, 18)
        elif address in (REG_EGO_VX, REG_EGO_VY, REG_EGO_YAW_RATE):
            self.ego_shadow[(address - REG_EGO_VX) // 4] = to_signed(data, 16)
        elif REG_ROW_WEIGHT <= address < REG_ROW_WEIGHT + 8:
            first = 4 * ((address - REG_ROW_WEIGHT) // 4)
            self.row_weight[first:first + 4] = unpack_bytes(data)
        elif REG_COL_WEIGHT <= address < REG_COL_WEIGHT + 8:
            first = 4 * ((address - REG_COL_WEIGHT) // 4)
            self.col_weight[first:first + 4] = unpack_bytes(data)
        elif REG_INCREMENT <= address < REG_INCREMENT + 0x40:
            radar = (address - REG_INCREMENT) // 0x10
            first = 4 * (((address - REG_INCREMENT) % 0x10) // 4)
            self.increment[radar][first:first + 4] = unpack_bytes(data, signed=True)
        else:
            radar = (address - REG_RADAR_BASE) // REG_RADAR_STRIDE
            field = (address - REG_RADAR_BASE) % REG_RADAR_STRIDE
            if field == RADAR_OFFSET:
                self.time_shadow[radar][0] = data
            elif field == RADAR_DRIFT:
                self.time_shadow[radar][1] = data
            elif field == RADAR_REF:
                self.time_shadow[radar][2] = data
            elif field == RADAR_SNR_MIN:
                self.snr_min[radar] = data & 0xFF
            elif field == RADAR_MOUNT_X:
                self.pose_shadow[radar][0] = to_signed(data, 18)
            elif field == RADAR_MOUNT_Y:
                self.pose_shadow[radar][1] = to_signed(data, 18)
            elif field == RADAR_MOUNT_YAW:
                self.pose_shadow[radar][2] = data & 0xFFFF

    # clk side

    def clear_done(self):
        """The grid clear after a reset has ended; a pending START arms now."""
        self.clearing = False
        if self.start_pending:
            self.start_pending = False
            self.arm()
            self.run()

    def arm(self):
        self.armed = True
        self.epoch_end = self.epoch_end0
        self.epoch_len_taken = self.epoch_len
        self.timeout_taken = self.timeout
        self.epoch_ego = list(self.ego_committed)
        self.floor = (self.epoch_end0 - self.epoch_len) & MASK32
        self.timed_out = [False] * RADARS
        waiting = self.port_waiting
        self.port_waiting = []
        for beat in waiting:
            self.beat(*beat)

    def beat(self, radar, timestamp, azimuth, rho, snr):
        if not self.armed:
            self.port_waiting.append((radar, timestamp, azimuth, rho, snr))
            return
        self.timed_out[radar] = False
        if not self.enabled(radar):
            # dropped as it leaves the input buffer, counted nowhere and with the watermark left alone
            self.run()
            return
        offset, drift, reference = self.time_committed[radar]
        time = correct_time(timestamp, offset, drift, reference)
        if self.watermark[radar] is not None and is_before(time, self.watermark[radar]):
            self.drop_old[radar] = min(0xFFFF, self.drop_old[radar] + 1)
            self.run()
            return
        self.watermark[radar] = time
        if snr < self.snr_min[radar]:
            self.drop_weak[radar] = min(0xFFFF, self.drop_weak[radar] + 1)
        else:
            self.queues[radar].append((time, azimuth & 0xFFFF, rho & 0x1FFFF))
        self.run()

    def timeout_all(self):
        """Every radar has been silent for longer than TIMEOUT."""
        self.timeout_radars(range(RADARS))

    def timeout_radars(self, radars):
        """The given radars have been silent for longer than TIMEOUT; a disabled radar's counter stays at zero."""
        if not self.armed:
            return
        for radar in radars:
            if self.enabled(radar):
                self.timed_out[radar] = True
        self.run()

    def enabled(self, radar):
        return bool(self.radar_enable >> radar & 1)

    def is_timed_out(self, radar):
        """Timed out by its counter, or disabled with nothing left in its queue or ingress."""
        if self.enabled(radar):
            return self.timed_out[radar]
        return not self.queues[radar]

    def _clear_stale_watermarks(self):
        for radar in range(RADARS):
            if self.is_timed_out(radar) and not self.queues[radar]:
                self.watermark[radar] = None

    def _release_allowed(self, candidate, time):
        for other in range(RADARS):
            if other == candidate:
                continue
            if self.queues[other]:
                continue
            if self.is_timed_out(other):
                continue
            mark = self.watermark[other]
            if mark is None:
                return False
            difference = time_diff(mark, time)
            if other < candidate and difference > 0:
                continue
            if other > candidate and difference >= 0:
                continue
            return False
        return True

    def _close_allowed(self):
        beyond = False
        for radar in range(RADARS):
            queue = self.queues[radar]
            mark = self.watermark[radar]
            if queue:
                if is_before(queue[0][0], self.epoch_end):
                    return False
                beyond = True
                continue
            if mark is not None and not is_before(mark, self.epoch_end):
                beyond = True
                continue
            if self.is_timed_out(radar):
                continue
            return False
        return beyond

    def run(self):
        while self.armed:
            self._apply_held_writes()
            self._clear_stale_watermarks()
            dropped = False
            for radar in range(RADARS):
                queue = self.queues[radar]
                while queue and is_before(queue[0][0], self.floor):
                    queue.pop(0)
                    self.drop_late[radar] = min(0xFFFF, self.drop_late[radar] + 1)
                    dropped = True
            if dropped:
                continue
            heads = [(time_diff(self.queues[r][0][0], self.floor), r) for r in range(RADARS) if self.queues[r]]
            if heads:
                _, candidate = min(heads)
                detection = self.queues[candidate][0]
                if is_before(detection[0], self.epoch_end):
                    if not self._release_allowed(candidate, detection[0]):
                        return
                    self.queues[candidate].pop(0)
                    self._release(candidate, detection)
                    continue
            if not self._close_allowed():
                return
            self._close()

    def _apply_held_writes(self):
        remaining = []
        for apply_after, address, data in self.held_writes:
            if self.release_count >= apply_after:
                self._apply_write(address, data)
            else:
                remaining.append((apply_after, address, data))
        self.held_writes = remaining

    def _release(self, radar, detection):
        self.floor = detection[0]
        self.release_count += 1
        row, col = footprint_anchor(detection, self.epoch_end, self.epoch_ego,
                                    self.pose_live[radar], self.origin)
        increment = self.increment[radar][range_bin(detection[2])]
        deltas = footprint_deltas(increment, self.row_weight, self.col_weight)
        self.releases.append((radar, detection, row, col))
        self.grid_touched = True
        for m in range(FOOTPRINT):
            grid_row = row - 4 + m
            if not 0 <= grid_row < GRID_ROWS:
                continue
            for n in range(FOOTPRINT):
                grid_col = col - 4 + n
                if 0 <= grid_col < GRID_COLS:
                    cells = self.grid[grid_row]
                    cells[grid_col] = saturate(cells[grid_col] + deltas[m][n])
        self.latency = FIRST_ROW_LATENCY
        self.rows_this_epoch += FOOTPRINT

    def _close(self):
        self.epoch_count += 1
        self.passes.append(grid_words(self.grid) if self.grid_touched else ZERO_WORDS)
        self.update_rows = self.rows_this_epoch
        self.update_rows_history.append(self.update_rows)
        self.rows_this_epoch = 0
        if self.grid_touched:
            factor = self.aging
            self.grid = [[age_cell(cell, factor) for cell in row] for row in self.grid]
            self.grid_touched = any(any(row) for row in self.grid)
        self.floor = self.epoch_end
        self.epoch_len_taken = self.epoch_len
        self.timeout_taken = self.timeout
        self.epoch_end = (self.epoch_end + self.epoch_len_taken) & MASK32
        self.epoch_ego = list(self.ego_committed)


# hand-worked examples

def check(name, seen, expected):
    if seen != expected:
        raise AssertionError(f"{name}: expected {expected}, got {seen}")


def self_test(path=None):
    """Check the arithmetic against hand-worked values, also listed in a case file."""
    check("round 2.5", round_shift(5, 1), 3)
    check("round -2.5", round_shift(-5, 1), -3)
    check("round -2.25", round_shift(-9, 2), -2)
    check("table 0", sine_entry(0), 0)
    check("table 64", sine_entry(64), 16384)
    check("table 32", sine_entry(32), 11585)
    check("table symmetry", [sine_entry(128 - k) for k in range(129)], [sine_entry(k) for k in range(129)])
    check("table odd", [sine_entry(k + 128) for k in range(128)], [-sine_entry(k) for k in range(128)])
    check("sine 1/8 turn", sine(0x2000), 11585)
    check("cosine 0", cosine(0), 16384)
    # between entries 1 (402) and 2 (804) at f = 128: 402 + round(402 * 128 / 256) = 603
    check("sine interpolated", sine(0x0180), 603)
    # between entries 255 (-402) and 0 at f = 128: -402 + round(402 * 128 / 256) = -201
    check("sine wraps", sine(0xFF80), -201)
    check("time plain", correct_time(1000, 5, 0, 0), 1005)
    # drift 2^30 is a quarter of a microsecond a microsecond: 1000 + 250
    check("time drift", correct_time(1000, 0, 1 << 30, 0), 1250)
    # drift -2^31 for 3 us after the reference: -1.5 rounds to -2
    check("time drift tie", correct_time(13, 0, 0x80000000, 10), 11)
    # drift 2^30 for 6 us before the reference: -1.5 rounds to -2
    check("time drift before reference", correct_time(4, 0, 1 << 30, 10), 2)
    # radar time wraps: 0x10 - 0xFFFFFFF0 is 32 us after the reference
    check("time radar wrap", correct_time(0x10, 0, 1 << 30, 0xFFFFFFF0), 0x18)
    check("time corrected wrap", correct_time(0xFFFFFFFF, 2, 0, 0), 1)
    check("before across wrap", is_before(0xFFFFFF00, 0x00000100), True)
    check("age positive", age_cell(1, 128), 1)
    check("age negative", age_cell(-1, 128), -1)
    check("age 127 by 224", age_cell(127, 224), 111)
    check("age -3 by 224", age_cell(-3, 224), -3)
    check("age -5 by 224", age_cell(-5, 224), -4)
    check("deltas default", footprint_deltas(8, DEFAULT_WEIGHTS, DEFAULT_WEIGHTS)[3][3], 8)
    check("deltas corner", footprint_deltas(8, DEFAULT_WEIGHTS, DEFAULT_WEIGHTS)[0][0], 0)
    check("deltas edge", footprint_deltas(8, DEFAULT_WEIGHTS, DEFAULT_WEIGHTS)[0][3], 1)
    check("deltas most negative", footprint_deltas(-128, [255] * 8, [255] * 8)[0][0], -128)
    check("range bin", [range_bin(2047), range_bin(2048), range_bin(131071)], [0, 1, 15])
    # radar at the vehicle origin looking ahead, 10 m range: x = 2000, row = (2000 + 10240) // 80
    check("anchor ahead", footprint_anchor((100, 0, 2000), 200, (0, 0, 0), (0, 0, 0), (-10240, -5120)), (153, 64))
    # left at 90 degrees: y = 2000, col = (2000 + 5120) // 80 = 89
    check("anchor left", footprint_anchor((100, 0x4000, 2000), 200, (0, 0, 0), (0, 0, 0), (-10240, -5120)), (128, 89))
    # 2^21 units per us for 1 us moves the point back by one unit: x = 1999 falls to row 152
    check("anchor motion", footprint_anchor((199, 0, 2000), 200, (1 << 21, 0, 0), (0, 0, 0), (-10240, -5120)), (152, 64))
    # just behind a cell edge: x = -1 gives row 127
    check("anchor floor", footprint_anchor((100, 0x8000, 1), 200, (0, 0, 0), (0, 0, 0), (-10240, -5120)), (127, 64))
    check("saturate", [saturate(130), saturate(-200), saturate(5)], [127, -127, 5])
    if path:
        with open(path) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if not line:
                    continue
                kind, *values = line.split()
                numbers = [int(value, 0) for value in values]
                if kind == "sine":
                    check(line, sine(numbers[0]), numbers[1])
                elif kind == "time":
                    check(line, correct_time(*numbers[:4]) , numbers[4] & MASK32)
                elif kind == "age":
                    check(line, age_cell(numbers[0], numbers[1]), numbers[2])
                elif kind == "anchor":
                    detection = tuple(numbers[0:3])
                    result = footprint_anchor(detection, numbers[3], tuple(numbers[4:7]),
                                              tuple(numbers[7:10]), tuple(numbers[10:12]))
                    check(line, result, tuple(numbers[12:14]))
                else:
                    raise AssertionError(f"unknown example kind in {path}: {kind}")
    return True


if __name__ == "__main__":
    example_file = sys.argv[1] if len(sys.argv) > 1 else None
    self_test(example_file)
    print("model self-test passed")
