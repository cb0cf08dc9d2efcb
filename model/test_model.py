# Reference model self-checks

import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zfb_model as zfb  # noqa: E402


# Helpers

def smooth_texture(seed, height, width=zfb.COLUMNS):
    rng = np.random.default_rng(seed)
    noise = rng.integers(0, 1024, size=(height + 4, width + 4))

    # Blur with a 3x3 box so that neighboring offsets still differ clearly.
    total = sum(noise[r:r + height + 2, c:c + width + 2] for r in range(3) for c in range(3))
    return total[1:height + 1, 1:width + 1] // 9


def costs_with(best_offset, values, base=1000):
    # Build one block's 80 costs from a base and a few (dx, dy) overrides.
    costs = np.full((1, 1, zfb.OFFSETS), base, dtype=np.int64)
    for (dx, dy), value in values.items():
        costs[0, 0, zfb.offset_index(dx, dy)] = value
    costs[0, 0, zfb.offset_index(*best_offset)] = values.get(best_offset, 0)
    return costs


def largest_step(pixel_weight):
    across = np.abs(np.diff(pixel_weight, axis=1)).max()
    down = np.abs(np.diff(pixel_weight, axis=0)).max()
    return max(across, down)


# Matching

def test_flat_patch_gives_zero_confidence():
    wide = np.full((16, zfb.COLUMNS), 400)
    result = zfb.match(zfb.block_costs(wide, wide.copy()))
    assert (result["costs"] == 0).all()
    assert (result["conf"] == 0).all()
    assert (result["dx"] == -64).all() and (result["dy"] == -16).all()
    assert (result["fx"] == 0).all() and (result["fy"] == 0).all()


def test_largest_cost_fits_sixteen_bits():
    wide = np.full((16, zfb.COLUMNS), 1023)
    tele = np.zeros((16, zfb.COLUMNS), dtype=np.int64)
    result = zfb.match(zfb.block_costs(wide, tele))
    assert result["costs"].max() == 65472
    assert (result["second"] == result["best"]).all() and (result["conf"] == 0).all()


def test_tie_takes_lowest_index():
    costs = costs_with((3, 1), {(3, 1): 50, (-2, 2): 50, (5, -1): 50})
    result = zfb.match(costs)
    assert (result["bx"][0, 0], result["by"][0, 0]) == (5, -1)
    assert result["second"][0, 0] == 50 and result["conf"][0, 0] == 0


def test_confidence_ratio():
    costs = costs_with((0, 0), {(0, 0): 60, (1, 0): 100})
    assert zfb.match(costs)["conf"][0, 0] == (256 * 40) // 100
    costs = costs_with((0, 0), {(0, 0): 0, (1, 0): 100})
    assert zfb.match(costs)["conf"][0, 0] == 255


def test_refinement_rounds_toward_zero():
    costs = costs_with((2, 0), {(1, 0): 10, (3, 0): 20, (2, -1): 30, (2, 1): 5})
    result = zfb.match(costs)
    assert result["fx"][0, 0] == -1
    assert result["fy"][0, 0] == 2
    assert result["dx"][0, 0] == 15 and result["dy"][0, 0] == 2


def test_refinement_zero_at_range_edges():
    for bx in (-8, 7):
        for by in (-2, 2):
            values = {(bx, by): 5}
            for dx in (bx - 1, bx + 1):
                if -8 <= dx <= 7:
                    values[(dx, by)] = 9
            for dy in (by - 1, by + 1):
                if -2 <= dy <= 2:
                    values[(bx, dy)] = 7
            result = zfb.match(costs_with((bx, by), values))
            assert (result["bx"][0, 0], result["by"][0, 0]) == (bx, by)
            assert result["fx"][0, 0] == 0 and result["fy"][0, 0] == 0
            assert result["dx"][0, 0] == 8 * bx and result["dy"][0, 0] == 8 * by


def test_denominator_positive_inside_range():
    # The lowest-index rule makes the lower neighbor strictly larger, so the
    # denominator is 0 only on the range edges, where the refinement is 0 anyway.
    rng = np.random.default_rng(13)
    costs = rng.integers(0, 4, size=(64, zfb.BLOCK_COLUMNS, zfb.OFFSETS))
    result = zfb.match(costs)
    grid = costs.reshape(64, zfb.BLOCK_COLUMNS, 5, 16)
    bands, columns = np.nonzero((result["bx"] > -8) & (result["bx"] < 7))
    row = result["by"][bands, columns] + 2
    column = result["bx"][bands, columns] + 8
    minus = grid[bands, columns, row, column - 1]
    plus = grid[bands, columns, row, column + 1]
    assert bands.size > 1000
    assert (minus + plus - 2 * result["best"][bands, columns] > 0).all()
    assert (np.abs(result["fx"]) <= 4).all() and (np.abs(result["fy"]) <= 4).all()


def test_known_shift_recovered():
    shift_x, shift_y = 3, -1
    texture = smooth_texture(7, 24 + 8, zfb.COLUMNS + 16)
    wide = texture[4:28, 8:8 + zfb.COLUMNS]

    # Place wide pixel (r, c) at tele (r + dy, c + dx).
    tele = texture[4 - shift_y:28 - shift_y, 8 - shift_x:8 - shift_x + zfb.COLUMNS]
    result = zfb.match(zfb.block_costs(wide, tele))
    inner = (slice(1, 3), slice(1, 127))
    assert (result["best"][inner] == 0).all()
    assert (result["conf"][inner] == 255).all()
    assert (result["dx"][inner] == 8 * shift_x).all() and (result["dy"][inner] == 8 * shift_y).all()


# Regularization

def test_median_edge_rules():
    rng = np.random.default_rng(3)
    dx = rng.integers(-64, 64, size=(3, zfb.BLOCK_COLUMNS))
    dy = rng.integers(-16, 17, size=(3, zfb.BLOCK_COLUMNS))
    rdx, rdy = zfb.regularize(dx, dy)

    # Keep the center where three of five points are replaced by it.
    assert (rdx[0] == dx[0]).all() and (rdy[0] == dy[0]).all()
    for stripe in range(zfb.STRIPES):
        column = 32 * stripe
        assert (rdx[:, column] == dx[:, column]).all()

    # Check interior, column 31 and column 127 by hand.
    def expected(field, band, column, up_right=True):
        points = [field[band, column], field[band, column - 1], field[band - 1, column - 1],
                  field[band - 1, column]]
        points.append(field[band - 1, column + 1] if up_right else field[band, column])
        return sorted(points)[2]

    for band in (1, 2):
        for column in (5, 31, 63, 95, 100):
            assert rdx[band, column] == expected(dx, band, column)
            assert rdy[band, column] == expected(dy, band, column)
        assert rdx[band, 127] == expected(dx, band, 127, up_right=False)


def test_median_uses_next_stripe_up_right():
    dx = np.zeros((2, zfb.BLOCK_COLUMNS), dtype=np.int64)
    dx[1, 30] = 9
    dx[0, 31] = 9
    dx[0, 32] = 9
    rdx, _ = zfb.regularize(dx, dx)
    assert rdx[1, 31] == 9


# Warp, occlusion and weight

def test_warp_whole_and_half_pixels():
    tele = smooth_texture(11, 16)
    rdx = np.full((2, zfb.BLOCK_COLUMNS), 16)
    rdy = np.full((2, zfb.BLOCK_COLUMNS), -8)
    warped = zfb.warp(tele, rdx, rdy)
    assert (warped[1:, :1000] == tele[:15, 2:1002]).all()

    rdx[:] = 4
    rdy[:] = 0
    warped = zfb.warp(tele, rdx, rdy)
    assert (warped[:, :1023] == (tele[:, :1023] + tele[:, 1:] + 1) >> 1).all()

    rdx[:] = -64
    rdy[:] = 16
    warped = zfb.warp(tele, rdx, rdy)
    assert (warped[14:, :8] == tele[15, 0]).all()


def test_occlusion_at_stripe_seam():
    rdx = np.zeros((1, zfb.BLOCK_COLUMNS), dtype=np.int64)
    rdx[0, 32:] = 20
    rdx[0, 40:] = 0
    occluded = zfb.occlusion(rdx, 16)
    assert occluded[0, 31] and not occluded[0, 32]
    assert occluded[0, 40] and not occluded[0, 39]
    assert occluded.sum() == 2
    assert not zfb.occlusion(rdx, 20).any()


def test_occlusion_last_column_has_no_right_test():
    rdx = np.zeros((1, zfb.BLOCK_COLUMNS), dtype=np.int64)
    rdx[0, 126:] = 30
    occluded = zfb.occlusion(rdx, 16)
    assert occluded[0, 126] and not occluded[0, 127] and occluded.sum() == 1


def test_block_weight():
    conf = np.array([0, 31, 32, 33, 100, 255])
    occluded = np.array([False, False, False, False, True, False])
    weight = zfb.block_weight(conf, occluded, 32, 40)
    assert weight.tolist() == [0, 0, 0, 1, 0, 64]


def test_settings_registers():
    settings = zfb.load_settings(1, 0x1FF, 0x1FF, 0x100, 6)
    assert settings == {"bands": 2, "occ_step": 127, "conf_offset": 255, "conf_gain": 0, "frame_number": 2}


def test_commit_across_core_reset():
    # Idle tiles take the start of frame at the edge after its transfer at edge 100.
    take = zfb.wide_start_take_edge(100)
    assert take == 101
    assert zfb.commit_after_core_reset(take, 99) == 1
    assert zfb.commit_after_core_reset(take, 100) == 1
    assert zfb.commit_after_core_reset(take, 101) == 0
    assert zfb.commit_after_core_reset(take, 140) == 0

    # A tile 0 that accepts the beat only at edge 105 moves the take, and the commit with it.
    take = zfb.wide_start_take_edge(100, 105)
    assert take == 105
    assert zfb.commit_after_core_reset(take, 104) == 1
    assert zfb.commit_after_core_reset(take, 105) == 0


# Feathering

def test_feather_continuous_across_blocks_and_seams():
    rng = np.random.default_rng(5)
    weight = rng.choice([0, 64], size=(4, zfb.BLOCK_COLUMNS))
    pixel_weight = zfb.feather(weight)
    assert pixel_weight.min() >= 0 and pixel_weight.max() <= 4096

    # Bound every step by one eighth of the widest node difference.
    assert largest_step(pixel_weight) <= 8 * 64

    # Show that the step check rejects unfeathered block weights.
    assert largest_step(64 * zfb.expand(weight, 32)) > 8 * 64


def test_feather_nodes_on_last_pixel():
    rng = np.random.default_rng(9)
    weight = rng.integers(0, 65, size=(3, zfb.BLOCK_COLUMNS))
    pixel_weight = zfb.feather(weight)
    nodes = pixel_weight[7::8, 7::8]
    seam = np.arange(zfb.BLOCK_COLUMNS) % 32 == 31
    seam[-1] = False
    assert (nodes[:, ~seam] == 64 * weight[:, ~seam]).all()
    assert (nodes[:, seam] == 64 * weight[:, np.roll(seam, 1)]).all()

    # Hold the first pixel of a stripe's top-left block at its own weight.
    for stripe in range(zfb.STRIPES):
        assert pixel_weight[0, 256 * stripe] == 64 * weight[0, 32 * stripe]


def test_fuse_endpoints():
    wide = np.full((8, 8), 100)
    warped = np.full((8, 8), 900)
    assert (zfb.fuse(np.zeros((8, 8), dtype=np.int64), warped, wide) == 100).all()
    assert (zfb.fuse(np.full((8, 8), 4096), warped, wide) == 900).all()
    assert (zfb.fuse(np.full((8, 8), 2048), warped, wide) == 500).all()


# Words, order and streams

def test_word_packing():
    assert zfb.raw_flow_word(-1, -16, 255) == 0x7F | (0x30 << 7) | (255 << 13)
    assert zfb.rflow_word(-64, 16) == 0x40 | (16 << 7)
    word = zfb.flow_weight_word(np.array(-2), np.array(3), np.array(64), np.array(200), np.array(True))
    assert int(word) == 0x7E | (3 << 7) | (64 << 13) | (200 << 20) | (1 << 28)


def test_output_order():
    order = list(zfb.output_blocks(2))
    assert order[:5] == [(0, 0), (0, 32), (0, 64), (0, 96), (0, 1)]
    assert order[127] == (0, 127) and order[128] == (1, 0)
    image = np.arange(16 * zfb.COLUMNS).reshape(16, zfb.COLUMNS) % 1024
    beats = zfb.fused_beats(image, 2)
    assert beats[0] == zfb.pack_pixels(image[0:1, 0:4], 10)[0]
    assert beats[1] == zfb.pack_pixels(image[0:1, 4:8], 10)[0]
    assert beats[16] == zfb.pack_pixels(image[0:1, 256:260], 10)[0]


def test_splitter_streams():
    image = np.arange(2 * zfb.COLUMNS).reshape(2, zfb.COLUMNS) % 1024
    lines = zfb.line_beats(image)
    first = zfb.tile_tele_beats(image, 0)
    last = zfb.tile_tele_beats(image, 3)
    assert first.shape == (2, 68)
    assert first[0, 0] == first[0, 1] == zfb.pack_pixels(np.full((1, 4), image[0, 0]), 10)[0]
    assert last[1, 66] == last[1, 67] == zfb.pack_pixels(np.full((1, 4), image[1, 1023]), 10)[0]
    for stripe in range(1, 3):
        assert (zfb.tile_tele_beats(image, stripe) == lines[:, 64 * stripe - 2:64 * stripe + 66]).all()
    assert (first[:, 2:] == lines[:, :66]).all() and (last[:, :66] == lines[:, 190:]).all()
    assert (zfb.tile_wide_beats(image, 2) == lines[:, 128:192]).all()
    frame = np.arange(16 * zfb.COLUMNS).reshape(16, zfb.COLUMNS) % 1021
    warp = zfb.tile_warp_beats(frame, frame, 2, 1)
    assert warp.shape == (2 * 32 * 16,)
    assert int(warp[0]) == sum((int(frame[0, 256 + p]) * 1025) << (20 * p) for p in range(4))
    assert int(warp[17]) == sum((int(frame[0, 268 + p]) * 1025) << (20 * p) for p in range(4))


# Scalar reference

def scalar_block(wide, tele, band, column):
    height = wide.shape[0]

    def tele_pixel(row, col):
        return int(tele[min(max(row, 0), height - 1), min(max(col, 0), 1023)])

    # Score every offset pixel by pixel.
    costs = {}
    for dy in range(-2, 3):
        for dx in range(-8, 8):
            costs[(dx, dy)] = sum(abs(int(wide[8 * band + y, 8 * column + x])
                                      - tele_pixel(8 * band + y + dy, 8 * column + x + dx))
                                  for y in range(8) for x in range(8))
    order = sorted(costs, key=lambda offset: (costs[offset], zfb.offset_index(*offset)))
    bx, by = order[0]
    best = costs[order[0]]
    second = costs[order[1]]
    conf = 0 if second == 0 else min(255, 256 * (second - best) // second)

    def refine(minus, plus, on_edge):
        denominator = minus + plus - 2 * best
        if on_edge or denominator == 0:
            return 0
        return int(4 * (minus - plus) / denominator)

    fx = refine(costs.get((bx - 1, by)), costs.get((bx + 1, by)), bx in (-8, 7))
    fy = refine(costs.get((bx, by - 1)), costs.get((bx, by + 1)), by in (-2, 2))
    return min(max(8 * bx + fx, -64), 63), min(max(8 * by + fy, -16), 16), conf


def scalar_frame(wide, tele, settings, raw_dx, raw_dy, conf, blocks):
    bands = settings["bands"]

    # Take the median with the availability rules as written.
    def median(field, band, column):
        center = field[band][column]
        first = column % 32 == 0
        left = center if first else field[band][column - 1]
        up_left = center if band == 0 or first else field[band - 1][column - 1]
        up = center if band == 0 else field[band - 1][column]
        up_right = center if band == 0 or column == 127 else field[band - 1][column + 1]
        return sorted([center, left, up_left, up, up_right])[2]

    rdx = [[median(raw_dx, i, g) for g in range(128)] for i in range(bands)]
    rdy = [[median(raw_dy, i, g) for g in range(128)] for i in range(bands)]

    # Flag occlusion and weigh each block.
    def occluded(band, column):
        flag = column % 32 >= 1 and abs(rdx[band][column] - rdx[band][column - 1]) > settings["occ_step"]
        if column % 32 == 31 and column < 127:
            flag = flag or abs(rdx[band][column] - rdx[band][column + 1]) > settings["occ_step"]
        return flag

    def weight(band, column):
        if occluded(band, column):
            return 0
        scaled = (conf[band][column] - settings["conf_offset"]) * settings["conf_gain"] // 32
        return min(max(scaled, 0), 64)

    fused = {}
    words = {}
    for band, column in blocks:
        # Feather with the node substitutions in their order.
        wc = weight(band, column)
        wl = weight(band, column - 1) if column > 0 else None
        wu = weight(band - 1, column) if band > 0 else None
        wul = weight(band - 1, column - 1) if band > 0 and column > 0 else None
        if column % 32 == 31 and column < 127:
            wc = weight(band, column + 1)
            wu = weight(band - 1, column + 1) if band > 0 else None
        if band == 0:
            wu = wc
            wul = wl
        if column % 32 == 0:
            wl = wc
            wul = wu

        # Warp and blend every pixel of the block.
        ix = rdx[band][column] // 8
        ax = rdx[band][column] - 8 * ix
        iy = rdy[band][column] // 8
        ay = rdy[band][column] - 8 * iy
        height = 8 * bands
        pixels = []
        for y in range(8):
            for x in range(8):
                row = 8 * band + y
                col = 8 * column + x

                def tele_pixel(r, c):
                    return int(tele[min(max(r, 0), height - 1), min(max(c, 0), 1023)])

                warped = ((8 - ax) * (8 - ay) * tele_pixel(row + iy, col + ix)
                          + ax * (8 - ay) * tele_pixel(row + iy, col + ix + 1)
                          + (8 - ax) * ay * tele_pixel(row + iy + 1, col + ix)
                          + ax * ay * tele_pixel(row + iy + 1, col + ix + 1) + 32) >> 6
                a = x + 1
                b = y + 1
                wp = (8 - a) * (8 - b) * wul + a * (8 - b) * wu + (8 - a) * b * wl + a * b * wc
                pixels.append((wp * warped + (4096 - wp) * int(wide[row, col]) + 2048) >> 12)
        fused[(band, column)] = pixels
        words[(band, column)] = ((rdx[band][column] & 0x7F) | ((rdy[band][column] & 0x3F) << 7)
                                 | (weight(band, column) << 13) | (conf[band][column] << 20)
                                 | (int(occluded(band, column)) << 28))
    return fused, words


def test_scalar_reference_agrees():
    rng = np.random.default_rng(17)
    bands = 3
    texture = smooth_texture(19, 8 * bands + 8, zfb.COLUMNS + 32)
    wide = texture[4:4 + 8 * bands, 16:16 + zfb.COLUMNS]
    shift = rng.integers(-20, 21, size=(8 * bands, zfb.COLUMNS)) // 8
    columns = np.clip(np.arange(zfb.COLUMNS)[None, :] + 16 - shift, 0, zfb.COLUMNS + 31)
    tele = np.clip(texture[3:3 + 8 * bands, :][np.arange(8 * bands)[:, None], columns]
                   + rng.integers(-6, 7, size=wide.shape), 0, 1023)
    settings = zfb.load_settings(bands, 6, 20, 50)
    result = zfb.run_frame(wide, tele, settings)

    # Compare the matching of edge, seam and random blocks.
    picked = [(0, 0), (0, 31), (0, 32), (1, 63), (1, 64), (2, 95), (2, 96), (2, 127), (1, 0)]
    picked += [(int(rng.integers(0, bands)), int(rng.integers(0, 128))) for _ in range(12)]
    for band, column in picked:
        dx, dy, conf = scalar_block(wide, tele, band, column)
        assert (dx, dy, conf) == (result["dx"][band, column], result["dy"][band, column],
                                  result["conf"][band, column]), (band, column)

    # Compare regularization, weights and fusion from the model's raw flow.
    fused, words = scalar_frame(wide, tele, settings, result["dx"].tolist(), result["dy"].tolist(),
                                result["conf"].tolist(), picked)
    for band, column in picked:
        block = result["fused"][8 * band:8 * band + 8, 8 * column:8 * column + 8].ravel().tolist()
        assert block == fused[(band, column)], (band, column)
        assert int(result["fw_word"][band, column]) == words[(band, column)], (band, column)
    assert result["occluded"].any() and (result["weight"] > 0).any()


# Runner

def run_all():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} of {len(tests)} model checks passed")
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if run_all() else 1)
