#!/usr/bin/env python3
# Test case generator

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import zfb_model as zfb  # noqa: E402

MARGIN = 48
SCENES = ["workload", "seams", "flat_clip", "range_edges", "two_frames", "occlusion", "pairing", "frame_settings"]


# Synthetic images

def sample(canvas, row_eighths, column_eighths):
    row = row_eighths >> 3
    column = column_eighths >> 3
    fraction_row = row_eighths & 7
    fraction_column = column_eighths & 7
    last_row = canvas.shape[0] - 1
    last_column = canvas.shape[1] - 1
    r0 = np.clip(row, 0, last_row)
    r1 = np.clip(row + 1, 0, last_row)
    c0 = np.clip(column, 0, last_column)
    c1 = np.clip(column + 1, 0, last_column)
    total = ((8 - fraction_row) * (8 - fraction_column) * canvas[r0, c0]
             + (8 - fraction_row) * fraction_column * canvas[r0, c1]
             + fraction_row * (8 - fraction_column) * canvas[r1, c0]
             + fraction_row * fraction_column * canvas[r1, c1] + 32)
    return total >> 6


def canvas_grid(height):
    rows = np.arange(height + 2 * MARGIN)[:, None]
    columns = np.arange(zfb.COLUMNS + 2 * MARGIN)[None, :]
    return rows, columns


def texture(rng, height, octaves, contrast=64, level=512):
    # Sum random grids of several steps, upsampled bilinearly, around a level.
    rows, columns = canvas_grid(height)
    detail = np.zeros(np.broadcast_shapes(rows.shape, columns.shape), dtype=np.int64)
    for step, amplitude in octaves:
        grid_shape = (rows.shape[0] // step + 2, columns.shape[1] // step + 2)
        grid = rng.integers(-amplitude, amplitude + 1, size=grid_shape)
        detail += sample(grid, rows * 8 // step, columns * 8 // step)
    return level + detail * contrast // 64


def clip_pixels(image):
    return np.clip(image, 0, 1023)


def wide_image(canvas, height, rng, noise):
    inner = canvas[MARGIN:MARGIN + height, MARGIN:MARGIN + zfb.COLUMNS]
    return clip_pixels(inner + rng.integers(-noise, noise + 1, size=inner.shape))


def tele_image(canvas, height, flow_x, flow_y, rng, noise):
    # Place wide pixel (r, c) at tele (r + dy, c + dx), flows in eighths on the tele grid.
    rows = np.arange(height)[:, None] + MARGIN
    columns = np.arange(zfb.COLUMNS)[None, :] + MARGIN
    moved = sample(canvas, 8 * rows - flow_y, 8 * columns - flow_x)
    return clip_pixels(moved + rng.integers(-noise, noise + 1, size=moved.shape))


def layered_flow(height, layers, background=None):
    # Give each tele pixel the flow of the first layer whose wide source lies in that layer.
    columns = np.arange(zfb.COLUMNS)[None, :]
    shape = (height, zfb.COLUMNS)
    if background is None:
        flow_x = np.zeros(shape, dtype=np.int64)
        flow_y = np.zeros(shape, dtype=np.int64)
    else:
        flow_x = np.broadcast_to(background[0], shape).copy()
        flow_y = np.broadcast_to(background[1], shape).copy()
    taken = np.zeros(shape, dtype=bool)
    for first, last, dx, dy in layers:
        source = (8 * columns - dx) >> 3
        inside = (source >= first) & (source <= last) & ~taken
        flow_x = np.where(inside, dx, flow_x)
        flow_y = np.where(inside, dy, flow_y)
        taken |= inside
    if background is not None:
        return flow_x, flow_y

    # Fill uncovered tele pixels from the layer that owns the column.
    for first, last, dx, dy in reversed(layers):
        own = (columns >= first) & (columns <= last) & ~taken
        flow_x = np.where(own, dx, flow_x)
        flow_y = np.where(own, dy, flow_y)
    return flow_x, flow_y


def column_map(height, spans, default):
    # Build a per-pixel map of the canvas from column spans of constant value.
    rows, columns = canvas_grid(height)
    value = np.full(np.broadcast_shapes(rows.shape, columns.shape), default, dtype=np.int64)
    for first, last, level in spans:
        inside = (columns - MARGIN >= first) & (columns - MARGIN <= last)
        value = np.where(inside, level, value)
    return value


def settings_words(frame_bands, occ_step, conf_offset, conf_gain, frame_number):
    return [frame_bands, occ_step, conf_offset, conf_gain, frame_number]


def textured_frame(rng, bands, flow_x, flow_y, contrast, noise):
    height = 8 * bands
    canvas = texture(rng, height, [(8, 220), (4, 260), (2, 120)], contrast)
    wide = wide_image(canvas, height, rng, noise)
    tele = tele_image(canvas, height, flow_x, flow_y, rng, noise)
    return wide, tele


# Scenes

def scene_workload():
    rng = np.random.default_rng(1001)
    bands = 6
    height = 8 * bands
    rows = np.arange(height)[:, None]
    columns = np.arange(zfb.COLUMNS)[None, :]

    # Sweep dx over -4.5 to +4.5 pixels with a ripple, and dy over about one pixel.
    ripple = np.abs((columns % 160) - 80) // 10 - 4
    flow_x = (columns * 72) // 1023 - 36 + ripple + (rows * 5) // height
    flow_y = (rows * 12) // height - 6 + (columns // 128) % 3 - 1

    # Fade the contrast in two bands of columns to lower the confidence there.
    rows_c, columns_c = canvas_grid(height)
    distance = np.minimum(np.abs(columns_c - 300), np.abs(columns_c - 820))
    contrast = np.clip(distance // 2, 3, 64) + 0 * rows_c
    wide, tele = textured_frame(rng, bands, flow_x, flow_y, contrast, 3)
    return [(settings_words(bands, 5, 24, 28, 0), wide, tele)]


def scene_seams():
    rng = np.random.default_rng(1002)
    bands = 3
    height = 8 * bands

    # Step the flow at every stripe edge: two steps above OCC_STEP and one below it.
    layers = [
        (0, 255, 17, 2),
        (256, 511, -26, -6),
        (512, 767, -2, 1),
        (768, 1023, 7, 9),
    ]
    flow_x, flow_y = layered_flow(height, layers)
    contrast = column_map(height, [(0, 255, 64), (256, 511, 8), (512, 767, 64), (768, 1023, 3)], 64)
    wide, tele = textured_frame(rng, bands, flow_x, flow_y, contrast, 4)
    return [(settings_words(bands, 14, 20, 32, 0), wide, tele)]


def scene_flat_clip():
    rng = np.random.default_rng(1003)
    bands = 2
    height = 8 * bands

    # Drive a strong texture into both clip levels, with flat patches between.
    flow_x, flow_y = layered_flow(height, [(0, 1023, 13, 3)])
    contrast = column_map(height, [(0, 191, 0), (192, 383, 220), (384, 895, 0), (896, 1023, 260)], 0)
    canvas = texture(rng, height, [(8, 220), (4, 260), (2, 120)], contrast)
    level = column_map(height, [(384, 511, 1023), (512, 639, 0), (640, 767, 1023), (768, 895, 300)], 512)
    canvas = np.where(contrast == 0, level, canvas)
    wide = wide_image(canvas, height, rng, 0)
    tele = tele_image(canvas, height, flow_x, flow_y, rng, 0)

    # Make one patch white in wide and black in tele, so every cost is the largest.
    columns = np.arange(zfb.COLUMNS)[None, :]
    dark = (columns >= 640) & (columns <= 767)
    tele = np.where(dark, 0, tele)

    # Add noise to the last flat patch only, which gives small non-zero costs.
    noisy = (columns >= 776) & (columns <= 887)
    tele = np.where(noisy, clip_pixels(tele + rng.integers(0, 3, size=tele.shape)), tele)
    return [(settings_words(bands, 16, 0, 64, 0), wide, tele)]


def scene_range_edges():
    rng = np.random.default_rng(1004)
    bands = 2
    height = 8 * bands

    # Put whole and half offsets on and beyond the edges of the search range.
    layers = [
        (0, 127, -64, 0),
        (128, 255, 56, 0),
        (256, 383, 0, -16),
        (384, 511, 0, 16),
        (512, 639, -64, -16),
        (640, 767, 56, 16),
        (768, 895, -68, 4),
        (896, 1023, 60, -20),
    ]
    flow_x, flow_y = layered_flow(height, layers)
    wide, tele = textured_frame(rng, bands, flow_x, flow_y, 64, 0)

    # Add noise to the right half so that the best cost is not always 0.
    columns = np.arange(zfb.COLUMNS)[None, :]
    noise = rng.integers(-3, 4, size=tele.shape)
    tele = np.where(columns >= 512, clip_pixels(tele + noise), tele)
    return [(settings_words(bands, 16, 32, 32, 0), wide, tele)]


def scene_two_frames():
    rng = np.random.default_rng(1005)
    frames = []
    settings = [(2, 8, 10, 40, 1), (3, 24, 48, 96, 2)]

    # Put objects in front whose steps fall between the two OCC_STEP settings, and
    # move the top and bottom bands apart so that the warp reads rows outside each frame.
    objects = [[(200, 260, 30, 0), (620, 700, -22, 3)], [(150, 230, 40, 2), (700, 760, -8, -4)]]
    for number, (bands, occ_step, conf_offset, conf_gain, frame_number) in enumerate(settings):
        height = 8 * bands
        rows = np.arange(height)[:, None]
        columns = np.arange(zfb.COLUMNS)[None, :]
        if number == 0:
            flow_x = 20 - (columns * 40) // 1023 + (rows * 3) // height
            flow_y = (columns // 64) % 5 - 2 + (rows * 16) // height - 6
        else:
            flow_x = np.abs((columns % 340) - 170) // 8 - 10 + 0 * rows
            flow_y = (rows * 14) // height - 7 + 0 * columns
        flow_x, flow_y = layered_flow(height, objects[number], (flow_x, flow_y))
        wide, tele = textured_frame(rng, bands, flow_x, flow_y, 40 + 24 * number, 3 + 2 * number)
        frames.append((settings_words(bands, occ_step, conf_offset, conf_gain, frame_number), wide, tele))
    return frames


def scene_occlusion():
    rng = np.random.default_rng(1006)
    bands = 2
    height = 8 * bands

    # Put near objects with a large dx in front of a far background.
    objects = [(100, 180, 44, 2), (400, 470, 38, -3), (600, 700, 46, 0),
               (740, 800, 40, 4), (850, 950, 36, -2)]
    layers = objects + [(0, 1023, 6, 1)]
    flow_x, flow_y = layered_flow(height, layers)

    # Step the contrast at column 300 and between the two bands.
    rows_c, columns_c = canvas_grid(height)
    contrast = np.where(columns_c - MARGIN < 300, 64, 18)
    contrast = np.where(rows_c - MARGIN >= 8, contrast * 3 // 4, contrast)
    wide, tele = textured_frame(rng, bands, flow_x, flow_y, contrast, 4)
    return [(settings_words(bands, 16, 28, 56, 0), wide, tele)]


def scene_pairing():
    rng = np.random.default_rng(1007)
    bands = 2
    height = 8 * bands
    frames = []

    # Give each frame its own texture and flow, so that a wide frame fused with
    # the wrong tele frame shows in every block.
    for frame_number in (1, 2, 3):
        rows = np.arange(height)[:, None]
        columns = np.arange(zfb.COLUMNS)[None, :]
        flow_x = (columns * (3 * frame_number)) // 1023 - 4 * frame_number + 0 * rows
        flow_y = (rows * 8) // height - 4 + frame_number + 0 * columns
        wide, tele = textured_frame(rng, bands, flow_x, flow_y, 36 + 12 * frame_number, 3)
        frames.append((settings_words(bands, 16, 32, 32, frame_number), wide, tele))
    return frames


def settings_sequence_frames(rng, settings):
    # Give each frame its own texture, flow and near objects, so that a block processed with another frame's
    # settings or rows shows in its weight, occlusion flag or confidence.
    frames = []
    for number, (bands, occ_step, conf_offset, conf_gain) in enumerate(settings):
        height = 8 * bands
        rows = np.arange(height)[:, None]
        columns = np.arange(zfb.COLUMNS)[None, :]
        flow_x = (columns * 24) // 1023 - 30 + (rows * 4) // height
        flow_y = (rows * 10) // height - 5 + (columns // 96 + number) % 3 - 1
        first = 90 + 37 * number
        objects = [(first, first + 60, 56, 2), (first + 300, first + 340, 20, -3), (first + 560, first + 640, 44, 1)]
        flow_x, flow_y = layered_flow(height, objects, (flow_x, flow_y))

        # Fade the contrast toward a few columns so that the confidence spreads over its range.
        rows_c, columns_c = canvas_grid(height)
        distance = np.minimum(np.abs(columns_c - 240 - 50 * number), np.abs(columns_c - 760 + 40 * number))
        contrast = np.clip(distance // 3, 4, 64) + 0 * rows_c
        wide, tele = textured_frame(rng, bands, flow_x, flow_y, contrast, 3)
        frames.append((settings_words(bands, occ_step, conf_offset, conf_gain, number), wide, tele))
    return frames


def scene_frame_settings():
    # Alternate 4 and 2 bands. Frames 0 to 2 keep the weight settings, so that only the height changes, and frames 3
    # and 4 have other weight and occlusion settings. Frame 3's gain is 0, so every one of its block weights is 0.
    rng = np.random.default_rng(1008)
    return settings_sequence_frames(rng, [(4, 24, 20, 48), (2, 24, 20, 48), (4, 24, 20, 48), (2, 6, 200, 0),
                                          (4, 76, 16, 40)])


SCENE_BUILDERS = {
    "workload": scene_workload,
    "seams": scene_seams,
    "flat_clip": scene_flat_clip,
    "range_edges": scene_range_edges,
    "two_frames": scene_two_frames,
    "occlusion": scene_occlusion,
    "pairing": scene_pairing,
    "frame_settings": scene_frame_settings,
}


# Case files

def write_hex(path, scene, values, digits):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/make_cases.py from the scene {scene}; do not edit\n")
        handle.writelines(f"{int(value):0{digits}x}\n" for value in values)


def write_costs(path, scene, results):
    with open(path, "w") as handle:
        handle.write(f"// Generated by model/make_cases.py from the scene {scene}; do not edit\n")
        handle.write("// band col stripe, 80 costs by offset index, best second conf fx fy\n")
        for result in results:
            bands = result["costs"].shape[0]
            for band, column in zfb.output_blocks(bands):
                fields = [band, column % zfb.STRIPE_BLOCKS, column // zfb.STRIPE_BLOCKS]
                fields += list(result["costs"][band, column])
                fields += [result[name][band, column] for name in ("best", "second", "conf", "fx", "fy")]
                handle.write(" ".join(str(int(field)) for field in fields) + "\n")


def check_result(result, wide, tele):
    # Check the ranges that the hardware word widths rely on.
    for image in (wide, tele, result["warped"], result["fused"]):
        assert image.min() >= 0 and image.max() <= 1023
    assert result["costs"].max() <= 65472
    assert np.abs(result["fx"]).max() <= 4 and np.abs(result["fy"]).max() <= 4
    assert result["pixel_weight"].min() >= 0 and result["pixel_weight"].max() <= 4096


def print_statistics(name, results, elapsed):
    conf = np.concatenate([result["conf"].ravel() for result in results])
    weight = np.concatenate([result["weight"].ravel() for result in results])
    occluded = np.concatenate([result["occluded"].ravel() for result in results])
    rdx = np.concatenate([result["rdx"].ravel() for result in results])
    rdy = np.concatenate([result["rdy"].ravel() for result in results])
    bands = [result["costs"].shape[0] for result in results]
    edges = [0, 1, 16, 32, 48, 64, 65]
    histogram, _ = np.histogram(weight, bins=edges)
    labels = ["0", "1-15", "16-31", "32-47", "48-63", "64"]
    print(f"{name}: frames {len(results)} bands {bands} blocks {conf.size} "
          f"occluded {100.0 * occluded.mean():.1f}% conf {conf.min()}..{conf.max()} "
          f"(mean {conf.mean():.0f}) rdx {rdx.min()}..{rdx.max()} rdy {rdy.min()}..{rdy.max()} "
          f"in {elapsed:.2f} s")
    print("  weights " + " ".join(f"{label}:{count}" for label, count in zip(labels, histogram)))


def make_case(name, out_dir, tiles):
    start = time.time()
    frames = SCENE_BUILDERS[name]()
    case_dir = os.path.join(out_dir, name)
    os.makedirs(case_dir, exist_ok=True)

    # Run the model frame by frame with each frame's own settings.
    results = []
    for words, wide, tele in frames:
        settings = zfb.load_settings(*words)
        result = zfb.run_frame(wide, tele, settings)
        check_result(result, wide, tele)
        results.append(result)

    # Write the committed files.
    settings_values = [len(frames)] + [word for words, _, _ in frames for word in words]
    write_hex(os.path.join(case_dir, "settings.hex"), name, settings_values, 8)
    write_hex(os.path.join(case_dir, "wide.hex"), name,
              np.concatenate([zfb.line_beats(wide).ravel() for _, wide, _ in frames]), 10)
    write_hex(os.path.join(case_dir, "tele.hex"), name,
              np.concatenate([zfb.line_beats(tele).ravel() for _, _, tele in frames]), 10)
    write_hex(os.path.join(case_dir, "fused.hex"), name,
              np.concatenate([result["fused_beats"] for result in results]), 10)
    write_hex(os.path.join(case_dir, "flow.hex"), name,
              np.concatenate([result["flow_words"] for result in results]), 8)

    # Write the per-tile unit files on request.
    if tiles:
        for stripe in range(zfb.STRIPES):
            tele_beats, wide_beats, flow, rflow, warp = [], [], [], [], []
            for (words, wide, tele), result in zip(frames, results):
                bands = result["costs"].shape[0]
                tele_beats.append(zfb.tile_tele_beats(tele, stripe).ravel())
                wide_beats.append(zfb.tile_wide_beats(wide, stripe).ravel())
                flow.append(zfb.tile_words(result["raw_word"], bands, stripe))
                rflow.append(zfb.tile_words(result["rflow_word"], bands, stripe))
                warp.append(zfb.tile_warp_beats(result["warped"], wide, bands, stripe))
            prefix = os.path.join(case_dir, f"tile{stripe}_")
            write_hex(prefix + "tele.hex", name, np.concatenate(tele_beats), 10)
            write_hex(prefix + "wide.hex", name, np.concatenate(wide_beats), 10)
            write_hex(prefix + "flow.hex", name, np.concatenate(flow), 6)
            write_hex(prefix + "rflow.hex", name, np.concatenate(rflow), 4)
            write_hex(prefix + "warp.hex", name, np.concatenate(warp), 20)
        write_costs(os.path.join(case_dir, "costs.txt"), name, results)

    print_statistics(name, results, time.time() - start)
    input_beats = sum(wide.shape[0] * 256 for _, wide, _ in frames)
    fused_count = sum(result["fused_beats"].size for result in results)
    flow_count = sum(result["flow_words"].size for result in results)
    print(f"  files {input_beats} wide and tele beats, {fused_count} fused beats, {flow_count} flow words")
    return results


def main():
    parser = argparse.ArgumentParser(description="Write Gossan-ZFB test cases from the reference model.")
    parser.add_argument("--case", default="all", help="scene name or all")
    parser.add_argument("--out", default=None, help="output folder (default tests/cases)")
    parser.add_argument("--tiles", action="store_true", help="also write the per-tile unit files")
    parser.add_argument("--check", action="store_true", help="run the model's self-checks first")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out_dir = arguments.out or os.path.join(root, "tests", "cases")

    # Run the self-checks first, and stop on a failure.
    if arguments.check:
        import test_model
        if not test_model.run_all():
            return 1

    if arguments.case == "all":
        names = SCENES
    elif arguments.case in SCENE_BUILDERS:
        names = [arguments.case]
    else:
        parser.error(f"unknown case {arguments.case}, expected one of {', '.join(SCENES)} or all")

    start = time.time()
    for name in names:
        make_case(name, out_dir, arguments.tiles)
    print(f"wrote {len(names)} case(s) to {out_dir} in {time.time() - start:.2f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
