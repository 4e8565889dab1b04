# ======================================================================
# selftest.py
# Self-tests of the reference model
# ======================================================================

import random
import sys

from model.wla_model import (
    BANK_GROUP, LAUNCH_FIELDS, NO_SEGMENTS, NO_WAVES, TOO_MANY_GRAN,
    TOO_MANY_SEGS, TOO_MANY_WAVES, Blocked, Descriptor, DispatchQueue,
    LdsAllocator, Partition, TopModel,
    drop_causes, first_fit, free_groups, largest_run, legal_first_fit, pack,
    start_legal, thread_id, unpack, vrf_rows, wave_ids,
)

# --inject replaces this expected value with a wrong one, so the run must fail
EXPECTED_THREAD_ID = (1 << 20) | (1 << 10) | 1


def test_drop_rules():
    assert drop_causes(Descriptor(waves=1, segments=1)) == 0
    assert drop_causes(Descriptor(waves=0, segments=1)) == NO_WAVES
    assert drop_causes(Descriptor(waves=33, segments=1)) == TOO_MANY_WAVES
    assert drop_causes(Descriptor(waves=4, segments=0)) == NO_SEGMENTS
    assert drop_causes(Descriptor(waves=5, segments=13)) == TOO_MANY_SEGS
    assert drop_causes(Descriptor(waves=8, segments=8, granules=256)) == 0
    assert drop_causes(Descriptor(granules=257)) == TOO_MANY_GRAN
    assert drop_causes(Descriptor(waves=63, segments=127, granules=511)) == (
        TOO_MANY_WAVES | TOO_MANY_SEGS | TOO_MANY_GRAN)


def test_lds_first_fit():
    lds = LdsAllocator()
    assert [lds.allocate(size) for size in (100, 50, 80)] == [0, 100, 150]
    lds.release(100, 50)
    assert lds.allocate(60) is None
    assert lds.allocate(40) == 100
    lds.release(0, 100)
    lds.release(100, 40)
    assert lds.allocate(150) == 0
    assert lds.allocate(0) == 0


def test_admission_net_of_owed():
    partition = Partition()
    partition.admit(3, 2)
    assert partition.avail_run() == 58
    assert partition.avail_slots() == 29
    assert not partition.fits(2, 30)
    assert partition.fits(2, 29)
    partition.admit(2, 29)
    bases = [partition.allocate_wave()[1] for _ in range(5)]
    assert bases == [0, 2, 4, 6, 35]
    assert partition.avail_run() == 0


def test_release_and_merge():
    partition = Partition()
    partition.admit(4, 16)
    waves = [partition.allocate_wave() for _ in range(4)]
    assert waves == [(0, 0), (1, 16), (2, 32), (3, 48)]
    partition.release(2)
    partition.release(1)
    assert partition.avail_run() == 32
    assert not partition.release(1)
    partition.admit(1, 20)
    assert partition.allocate_wave() == (1, 16)


def test_rotating_selection():
    top = TopModel()
    whole = Descriptor(waves=32, segments=2)
    simds = [top.dispatch(whole, index, 0).simd for index in range(4)]
    assert simds == [0, 1, 2, 3]
    try:
        top.dispatch(whole, 4, 0)
    except Blocked:
        pass
    else:
        raise AssertionError("a fifth whole-SIMD workgroup was placed")


def test_descriptor_read_at_head():
    queue = DispatchQueue()
    kernel_a = Descriptor(code_addr=0xA, waves=1, segments=1, granules=4)
    kernel_b = Descriptor(code_addr=0xB, waves=2, segments=3, granules=6)
    queue.write(5, kernel_a)
    for number in range(20):
        queue.accept(5, number, number)
    head = queue.to_head()
    assert queue.queued() == 19
    queue.write(5, kernel_b)
    queue.accept(5, 20, 20)
    rest = [queue.to_head() for _ in range(20)]
    assert head[0] == kernel_a
    assert all(desc == kernel_b for desc, _, _ in rest)
    assert [wg_id for _, wg_id, _ in rest] == list(range(1, 21))
    assert queue.queued() == 0


def test_thread_ids():
    assert thread_id(13, 2, 1) == EXPECTED_THREAD_ID
    assert thread_id(1000, 12, 3) == 1000
    assert thread_id(1023, 15, 15) == 1023
    assert thread_id(37, 0, 0) == 37 << 20
    ids = wave_ids(0xFFFF_FFFF, 2, 1, 5, 0)
    assert ids[1][0] == 0xFFFF_FFFF
    assert ids[2][0] == (0xFFFF_FFFF * 64 + 32) & 0xFFFF_FFFF


def test_rows_and_launch():
    ids = wave_ids(7, 1, 0, 5, 0)
    rows = vrf_rows(63, ids)
    assert [address for address, _, _ in rows] == [1008, 1009, 1010, 1011, 1012, 1013]
    assert [last for _, last, _ in rows] == [False] * 5 + [True]
    assert (rows[1][2] >> 32) & 0xFFFF_FFFF == 17
    values = {name: (1 << width) - 1 for name, _, width in LAUNCH_FIELDS}
    assert pack(LAUNCH_FIELDS, values) == (1 << 160) - 1
    values["tag"] = 0x2A
    assert unpack(LAUNCH_FIELDS, pack(LAUNCH_FIELDS, values)) == values


def test_wrong_row_is_seen():
    ids = wave_ids(7, 1, 0, 5, 0)
    good = vrf_rows(3, ids)
    wrong_ids = [list(register) for register in ids]
    wrong_ids[0][5] ^= 1
    assert vrf_rows(3, wrong_ids) != good


# ----------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------

def partition_with_free(eco, free):
    """Partition whose free segments are exactly those in free."""
    partition = Partition(eco)
    partition.segment_used = [segment not in free for segment in range(64)]
    return partition


def place(partition, waves, segments):
    partition.admit(waves, segments)
    return [partition.allocate_wave()[1] for _ in range(waves)]


def test_eco_drop_rules():
    # S, largest legal W, first illegal W and its causes in the ECO revision
    cases = [
        (8, 8, 9, TOO_MANY_SEGS),
        (9, 4, 5, BANK_GROUP),
        (16, 4, 5, TOO_MANY_SEGS | BANK_GROUP),
        (17, None, 1, BANK_GROUP),
        (20, None, 1, BANK_GROUP),
    ]
    for segments, legal, illegal, causes in cases:
        if legal is not None:
            assert drop_causes(Descriptor(waves=legal, segments=segments), eco=True) == 0
        assert drop_causes(Descriptor(waves=illegal, segments=segments), eco=True) == causes
    assert drop_causes(Descriptor(waves=6, segments=10), eco=True) == BANK_GROUP
    assert drop_causes(Descriptor(waves=3, segments=20), eco=True) == BANK_GROUP
    assert drop_causes(Descriptor(waves=4, segments=20), eco=True) == TOO_MANY_SEGS | BANK_GROUP
    for waves, segments in ((6, 10), (5, 9), (1, 17), (3, 20)):
        assert drop_causes(Descriptor(waves=waves, segments=segments)) == 0


def test_eco_empty_simd_at_largest_legal_waves():
    assert place(Partition(eco=True), 8, 8) == [0, 8, 16, 24, 32, 40, 48, 56]
    assert place(Partition(eco=True), 4, 9) == [0, 16, 32, 48]
    assert place(Partition(eco=True), 4, 16) == [0, 16, 32, 48]
    base = place(Partition(), 4, 9)
    assert base == [0, 9, 18, 27]
    assert not all(start_legal(start, 9) for start in base)
    top = TopModel(eco=True)
    top.write_launch_mask(0)
    assert top.dispatch(Descriptor(waves=6, segments=10), 0, 0).causes == BANK_GROUP
    assert top.drop_count == 1 and top.drop_cause == BANK_GROUP
    assert TopModel().dispatch(Descriptor(waves=6, segments=10), 0, 0).causes == 0


def test_eco_release_merges_across_group():
    partition = Partition(eco=True)
    place(partition, 8, 8)
    partition.release(1)
    partition.release(2)
    assert first_fit(partition.segment_used, 16) == 8
    assert legal_first_fit(partition.segment_used, 16) is None
    assert partition.avail_run() == 16 and free_groups(partition.segment_used) == 0

    # The top's figures pass and the partition holds the workgroup
    assert partition.fits(1, 16)
    assert not partition.assign(1, 16)
    assert partition.avail_slots() == 26
    partition.release(3)
    assert partition.admit_held()
    assert partition.allocate_wave() == (1, 16)


def test_eco_fragmented_admission_holds():
    # Two waves of 10 in 4 to 23, the second across 16 in the base
    base = partition_with_free(False, range(4, 24))
    assert place(base, 2, 10) == [4, 14]
    partition = partition_with_free(True, range(4, 24))
    assert partition.fits(2, 10)
    assert not partition.assign(2, 10)
    partition.segment_used[32:48] = [False] * 16
    assert not partition.admit_held()
    partition.segment_used[48:64] = [False] * 16
    assert partition.admit_held()
    assert [partition.allocate_wave()[1] for _ in range(2)] == [4, 32]

    # Small waves behind an owed large wave would find the run split
    partition = partition_with_free(True, range(10, 42))
    assert partition.assign(1, 9)
    assert partition.avail_run() == 0 and not partition.fits(3, 7)
    assert partition.allocate_wave()[1] == 16
    assert partition.avail_run() == 17 and not partition.fits(3, 7)

    # An owed small wave would break the only free group
    partition = partition_with_free(True, range(15, 32))
    assert partition.assign(1, 2)
    assert partition.avail_run() == 15 and not partition.fits(1, 16)
    assert not partition.assign(1, 12)
    assert partition.allocate_wave()[1] == 15
    assert not partition.admit_held()


def test_eco_owed_flag_blocks_small():
    # Free only at 10 to 31, A (W = 1, S = 9) owed, B (W = 3, S = 4) offered
    partition = partition_with_free(True, range(10, 32))
    assert partition.fits(1, 9) and partition.assign(1, 9)
    assert partition.avail_run() == 0 and not partition.fits(3, 4)
    assert partition.allocate_wave()[1] == 16
    assert partition.avail_run() == 7 and not partition.fits(3, 4)


def test_eco_worked_example():
    partition = Partition(eco=True)
    assert place(partition, 1, 8) == [0]
    assert partition.avail_run() == 56 and free_groups(partition.segment_used) == 3
    assert partition.fits(5, 8) and partition.assign(5, 8)
    assert partition.avail_run() == 0
    assert [partition.allocate_wave()[1] for _ in range(5)] == [8, 16, 24, 32, 40]
    assert partition.avail_run() == 16

    partition = Partition(eco=True)
    place(partition, 1, 8)
    assert partition.fits(4, 12) and not partition.assign(4, 12)
    partition.release(0)
    assert partition.admit_held()
    assert [partition.allocate_wave()[1] for _ in range(4)] == [0, 16, 32, 48]


def test_eco_top_holds_until_retire():
    top = TopModel(eco=True)
    top.write_launch_mask(0b1110)
    first = top.dispatch(Descriptor(waves=2, segments=12), 0, 0)
    assert [base for _, base in first.waves] == [0, 16]
    held = top.dispatch(Descriptor(waves=3, segments=12, granules=4), 1, 0)
    assert held.simd == 0 and held.waves == [] and held.lds_base == 0
    try:
        top.dispatch(Descriptor(waves=1, segments=1), 2, 0)
    except Blocked:
        pass
    else:
        raise AssertionError("a workgroup was sent past a held assignment")
    top.retire(first)
    assert [base for _, base in held.waves] == [0, 16, 32]
    assert top.dispatch(Descriptor(waves=1, segments=1), 3, 0).simd == 0


def test_eco_random_admission_fits():
    # Random traffic, every admitted wave finds a legal start, nothing is
    # admitted while a large wave is owed, and every held workgroup is
    # admitted once its partition has drained
    generator = random.Random(7)
    shapes = [(waves, segments) for segments in range(1, 17) for waves in range(1, 33)
              if drop_causes(Descriptor(waves=waves, segments=segments), eco=True) == 0]
    large = [shape for shape in shapes if shape[1] >= 8]
    small = [shape for shape in shapes if shape[1] < 8 and shape[0] * shape[1] <= 24]
    fragmented = 0
    held = 0
    for _ in range(20):
        partition = Partition(eco=True)
        for _ in range(1000):
            step = generator.random()
            if any(segments >= 8 for segments in partition.owed):
                assert partition.avail_run() == 0
            if step < 0.35:
                waves, segments = generator.choice(large if generator.random() < 0.5 else small)
                if partition.held is None and partition.fits(waves, segments):
                    used = partition.segment_used
                    fragmented += largest_run(used) < used.count(False)
                    held += not partition.assign(waves, segments)
            elif step < 0.75 and partition.owed:
                segments = partition.owed[0]
                assert start_legal(partition.allocate_wave()[1], segments)
            elif partition.resident:
                partition.release(generator.choice(list(partition.resident)))
                partition.admit_held()
        while partition.owed:
            partition.allocate_wave()
        for slot in list(partition.resident):
            partition.release(slot)
        assert partition.held is None or partition.admit_held()
    assert fragmented > 500 and held > 100


def expect_blocked(top, descriptor, index, message):
    try:
        top.dispatch(descriptor, index, 0)
    except Blocked:
        return
    raise AssertionError(message)


def test_eco_launch_mask():
    whole = Descriptor(waves=32, segments=2)
    top = TopModel(eco=True)
    expect_blocked(top, whole, 0, "a workgroup was placed with every SIMD fenced")
    top.write_launch_mask(0b0100)
    simds = [top.dispatch(whole, index, 0).simd for index in range(3)]
    assert simds == [0, 1, 3]
    expect_blocked(top, whole, 3, "a workgroup reached the fenced SIMD 2")
    top.write_launch_mask(0)
    assert top.dispatch(whole, 4, 0).simd == 2


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    global EXPECTED_THREAD_ID
    if "--inject" in sys.argv[1:]:
        EXPECTED_THREAD_ID ^= 1 << 10
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failures += 1
            print(f"FAIL  {test.__name__} {error}")
    print(f"{len(TESTS) - failures} of {len(TESTS)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
