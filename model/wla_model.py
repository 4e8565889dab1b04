# ======================================================================
# wla_model.py
# Reference model of allocation, IDs and launch
# ======================================================================

from collections import deque
from dataclasses import dataclass, field

LDS_GRANULES = 256
VGPR_SEGMENTS = 64
WAVE_SLOTS = 32
TAGS = 64
SIMDS = 4
GROUP_SEGMENTS = 16
LARGE_SEGMENTS = 8
WAVE_LANES = 32
ROW_LANES = 16
MASK32 = 0xFFFF_FFFF

# ----------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------

DESCRIPTOR_FIELDS = (
    ("code_addr", 0, 48),
    ("flags", 48, 12),
    ("waves", 64, 6),
    ("segments", 72, 7),
    ("granules", 80, 9),
    ("dim_x_log", 96, 4),
    ("dim_y_log", 100, 4),
)

LAUNCH_FIELDS = (
    ("slot", 0, 5),
    ("wave", 5, 5),
    ("waves", 10, 6),
    ("vgpr_base", 16, 6),
    ("vgpr_segs", 22, 7),
    ("lds_base", 29, 8),
    ("lds_size", 37, 9),
    ("tag", 46, 6),
    ("wg_id", 52, 32),
    ("code_addr", 84, 48),
    ("disp_num", 132, 16),
    ("flags", 148, 12),
)

DISPATCH_FIELDS = (
    ("desc", 0, 6),
    ("wg_id", 16, 32),
    ("disp_num", 48, 16),
)


def pack(fields, values):
    word = 0
    for name, low, width in fields:
        value = values[name]
        if value < 0 or value >> width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def unpack(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


def words32(value, count):
    return [(value >> (32 * index)) & MASK32 for index in range(count)]


# ----------------------------------------------------------------------
# Kernel descriptor and drop rules
# ----------------------------------------------------------------------

NO_WAVES = 1 << 0
TOO_MANY_WAVES = 1 << 1
NO_SEGMENTS = 1 << 2
TOO_MANY_SEGS = 1 << 3
TOO_MANY_GRAN = 1 << 4
BANK_GROUP = 1 << 5


@dataclass
class Descriptor:
    code_addr: int = 0
    flags: int = 0
    waves: int = 1
    segments: int = 1
    granules: int = 0
    dim_x_log: int = 5
    dim_y_log: int = 0

    def pack(self):
        return pack(DESCRIPTOR_FIELDS, self.__dict__)

    @classmethod
    def unpack(cls, word):
        return cls(**unpack(DESCRIPTOR_FIELDS, word))


def drop_causes(desc, eco=False):
    causes = 0
    if desc.waves == 0:
        causes |= NO_WAVES
    if desc.waves > 32:
        causes |= TOO_MANY_WAVES
    if desc.segments == 0:
        causes |= NO_SEGMENTS
    if desc.waves * desc.segments > 64:
        causes |= TOO_MANY_SEGS
    if desc.granules > 256:
        causes |= TOO_MANY_GRAN
    if eco and (desc.segments > GROUP_SEGMENTS or (desc.segments > LARGE_SEGMENTS and desc.waves > 4)):
        causes |= BANK_GROUP
    return causes


def group_demand(waves, segments):
    """Wholly free groups that an ECO partition needs to admit, 0 for small waves."""
    if segments < LARGE_SEGMENTS:
        return 0
    if segments == LARGE_SEGMENTS:
        return (waves + 1) // 2
    return waves


# ----------------------------------------------------------------------
# First-fit allocators
# ----------------------------------------------------------------------

def first_fit(used, size):
    run = 0
    for index, busy in enumerate(used):
        run = 0 if busy else run + 1
        if run == size:
            return index - size + 1
    return None


def start_legal(base, size):
    """Bank-group rule of the ECO revision."""
    return size < LARGE_SEGMENTS or base % GROUP_SEGMENTS + size <= GROUP_SEGMENTS


def legal_first_fit(used, size):
    for base in range(len(used) - size + 1):
        if start_legal(base, size) and not any(used[base:base + size]):
            return base
    return None


def free_groups(used):
    return sum(
        not any(used[start:start + GROUP_SEGMENTS])
        for start in range(0, len(used), GROUP_SEGMENTS)
    )


def largest_run(used):
    best = 0
    run = 0
    for busy in used:
        run = 0 if busy else run + 1
        best = max(best, run)
    return best


class LdsAllocator:
    def __init__(self):
        self.used = [False] * LDS_GRANULES

    def allocate(self, size):
        if size == 0:
            return 0
        base = first_fit(self.used, size)
        if base is not None:
            self.used[base:base + size] = [True] * size
        return base

    def release(self, base, size):
        assert all(self.used[base:base + size]), "LDS release of a free granule"
        self.used[base:base + size] = [False] * size


class Partition:
    """Register segments and wave slots of one SIMD."""

    def __init__(self, eco=False):
        self.eco = eco
        self.segment_used = [False] * VGPR_SEGMENTS
        self.slot_used = [False] * WAVE_SLOTS
        self.owed = []
        self.resident = {}
        # ECO assignment held without wg_admit
        self.held = None

    def avail_slots(self):
        return self.slot_used.count(False) - len(self.owed)

    def avail_run(self):
        # Nothing else is admitted while large waves are owed
        if self.eco and any(segments >= LARGE_SEGMENTS for segments in self.owed):
            return 0
        return max(largest_run(self.segment_used) - sum(self.owed), 0)

    def fits(self, waves, segments):
        """The top's check on the published figures, the same in both revisions."""
        return self.avail_slots() >= waves and self.avail_run() >= waves * segments

    def admits(self, waves, segments):
        """The ECO partition's own check, which a large workgroup waits for."""
        if not self.eco or segments < LARGE_SEGMENTS:
            return True
        return not self.owed and free_groups(self.segment_used) >= group_demand(waves, segments)

    def assign(self, waves, segments):
        """An assignment arrives. Returns True when it is admitted at once."""
        assert self.held is None and self.fits(waves, segments)
        if self.admits(waves, segments):
            self.admit(waves, segments)
            return True
        self.held = (waves, segments)
        return False

    def admit_held(self):
        if self.held is None or not self.admits(*self.held):
            return False
        waves, segments = self.held
        self.held = None
        self.admit(waves, segments)
        return True

    def admit(self, waves, segments):
        assert self.admits(waves, segments)
        assert self.slot_used.count(False) - len(self.owed) >= waves
        self.owed.extend([segments] * waves)

    def allocate_wave(self):
        segments = self.owed.pop(0)
        slot = self.slot_used.index(False)
        if self.eco:
            base = legal_first_fit(self.segment_used, segments)
        else:
            base = first_fit(self.segment_used, segments)
        assert base is not None, "admitted wave found no run"
        self.slot_used[slot] = True
        self.segment_used[base:base + segments] = [True] * segments
        self.resident[slot] = (base, segments)
        return slot, base

    def release(self, slot):
        if slot not in self.resident:
            return False
        base, segments = self.resident.pop(slot)
        self.slot_used[slot] = False
        self.segment_used[base:base + segments] = [False] * segments
        return True


# ----------------------------------------------------------------------
# ID registers and register-file rows
# ----------------------------------------------------------------------

def thread_id(flat, dim_x_log, dim_y_log):
    x_mask = ((1 << dim_x_log) - 1) & 0x3FF
    y_mask = ((1 << dim_y_log) - 1) & 0x3FF
    x = flat & x_mask
    y = (flat >> dim_x_log) & y_mask
    z = flat >> ((dim_x_log + dim_y_log) & 0x1F)
    return (z << 20) | (y << 10) | x


def wave_ids(wg_id, waves, wave, dim_x_log, dim_y_log):
    """Lane values of registers 0, 1 and 2 of one wave."""
    thread, group, dispatch = [], [], []
    for lane in range(WAVE_LANES):
        flat = WAVE_LANES * wave + lane
        thread.append(thread_id(flat, dim_x_log, dim_y_log))
        group.append(wg_id & MASK32)
        dispatch.append((wg_id * waves * WAVE_LANES + flat) & MASK32)
    return [thread, group, dispatch]


def vrf_rows(vgpr_base, ids):
    """Six rows of one wave as (address, last, data) in write order."""
    rows = []
    for register in range(3):
        for half in range(2):
            address = ((8 * vgpr_base + register) << 1) | half
            lanes = ids[register][ROW_LANES * half:ROW_LANES * (half + 1)]
            data = sum(value << (32 * index) for index, value in enumerate(lanes))
            rows.append((address, register == 2 and half == 1, data))
    return rows


# ----------------------------------------------------------------------
# Descriptor memory and workgroup queue
# ----------------------------------------------------------------------

DESCRIPTORS = 64


class DispatchQueue:
    """Accepted workgroups in order, each reading its descriptor at the head."""

    def __init__(self):
        self.descriptors = [Descriptor() for _ in range(DESCRIPTORS)]
        self.waiting = deque()

    def write(self, index, desc):
        self.descriptors[index] = desc

    def accept(self, index, wg_id, disp_num):
        self.waiting.append((index, wg_id, disp_num))

    def queued(self):
        """STATUS bits 7:0, the workgroups that have not read their descriptor."""
        return len(self.waiting)

    def to_head(self):
        index, wg_id, disp_num = self.waiting.popleft()
        return self.descriptors[index], wg_id, disp_num


# ----------------------------------------------------------------------
# Top level, one workgroup at a time
# ----------------------------------------------------------------------

class Blocked(Exception):
    pass


@dataclass
class Workgroup:
    desc: Descriptor
    wg_id: int
    disp_num: int
    causes: int = 0
    tag: int = 0
    simd: int = 0
    lds_base: int = 0
    waves: list = field(default_factory=list)
    live: int = 0

    def launch_words(self):
        """Launch descriptor of every wave."""
        result = []
        for wave, (slot, base) in enumerate(self.waves):
            result.append(pack(LAUNCH_FIELDS, {
                "slot": slot,
                "wave": wave,
                "waves": self.desc.waves,
                "vgpr_base": base,
                "vgpr_segs": self.desc.segments,
                "lds_base": self.lds_base,
                "lds_size": self.desc.granules,
                "tag": self.tag,
                "wg_id": self.wg_id,
                "code_addr": self.desc.code_addr,
                "disp_num": self.disp_num,
                "flags": self.desc.flags,
            }))
        return result


class TopModel:
    """Allocation as it stands once every earlier step has settled."""

    def __init__(self, eco=False):
        self.eco = eco
        self.lds = LdsAllocator()
        self.tag_used = [False] * TAGS
        self.partitions = [Partition(eco) for _ in range(SIMDS)]
        self.last_simd = SIMDS - 1
        self.drop_count = 0
        self.drop_cause = 0
        # LAUNCH_MASK after a register-port reset, every SIMD fenced
        self.launch_mask = 0b1111 if eco else 0
        self.held = [None] * SIMDS

    def write_launch_mask(self, mask):
        assert self.eco, "the base revision has no launch-disable mask"
        self.launch_mask = mask & 0b1111

    def select(self, waves, segments):
        for step in range(1, SIMDS + 1):
            simd = (self.last_simd + step) % SIMDS
            if self.launch_mask >> simd & 1:
                continue
            # a held assignment is still outstanding
            if self.held[simd] is not None:
                continue
            if self.partitions[simd].fits(waves, segments):
                return simd
        return None

    def dispatch(self, desc, wg_id, disp_num):
        group = Workgroup(desc, wg_id, disp_num, causes=drop_causes(desc, self.eco))
        if group.causes:
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            self.drop_cause |= group.causes
            return group

        # check before any state changes
        if all(self.tag_used):
            raise Blocked("no tag")
        if desc.granules and first_fit(self.lds.used, desc.granules) is None:
            raise Blocked("no LDS")
        simd = self.select(desc.waves, desc.segments)
        if simd is None:
            raise Blocked("no SIMD")

        group.tag = self.tag_used.index(False)
        self.tag_used[group.tag] = True
        group.lds_base = self.lds.allocate(desc.granules)
        group.simd = simd
        self.last_simd = simd
        partition = self.partitions[simd]
        group.live = desc.waves
        if partition.assign(desc.waves, desc.segments):
            group.waves = [partition.allocate_wave() for _ in range(desc.waves)]
        else:
            self.held[simd] = group
        return group

    def retire(self, group):
        assert group.waves, "retire of a workgroup that was never admitted"
        partition = self.partitions[group.simd]
        for slot, _ in group.waves:
            assert partition.release(slot)
        group.live = 0
        if group.desc.granules:
            self.lds.release(group.lds_base, group.desc.granules)
        self.tag_used[group.tag] = False

        # held workgroup, now admitted
        held = self.held[group.simd]
        if held is not None and partition.admit_held():
            held.waves = [partition.allocate_wave() for _ in range(held.desc.waves)]
            self.held[group.simd] = None
