# Gossan-ZFB reference model

import numpy as np

COLUMNS = 1024
BLOCK = 8
BLOCK_COLUMNS = 128
STRIPES = 4
STRIPE_BLOCKS = 32
STRIPE_COLUMNS = 256
OFFSETS = 80
DX_RANGE = range(-8, 8)
DY_RANGE = range(-2, 3)


# Settings

def load_settings(frame_bands, occ_step, conf_offset, conf_gain, frame_number=0):
    # Keep the register widths, and load FRAME_BANDS below 2 as 2.
    bands = frame_bands & 0x1FF
    return {
        "bands": max(bands, 2),
        "occ_step": occ_step & 0x7F,
        "conf_offset": conf_offset & 0xFF,
        "conf_gain": conf_gain & 0xFF,
        "frame_number": frame_number & 0x3,
    }


def wide_start_take_edge(transfer_edge, accept_edge=None):
    # The splitter takes the wide start of frame at the edge after its port transfer, or at the first later edge at
    # which tile 0 accepts the beat.
    take_edge = transfer_edge + 1
    if accept_edge is not None:
        take_edge = max(take_edge, accept_edge)
    return take_edge


def commit_after_core_reset(take_edge, last_edge_before_reset):
    # Give COMMIT after a core reset that meets a wide start of frame with a commit pending. The start of frame takes
    # the commit only if rst_n is still high at the edge that takes it.
    return 1 if last_edge_before_reset < take_edge else 0


def offset_index(dx, dy):
    return 16 * (dy + 2) + (dx + 8)


def tele_at(tele, rows, columns):
    rows = np.clip(rows, 0, tele.shape[0] - 1)
    columns = np.clip(columns, 0, COLUMNS - 1)
    return tele[rows, columns]


# Block matching

def block_sums(image):
    height = image.shape[0]
    shaped = image.reshape(height // BLOCK, BLOCK, BLOCK_COLUMNS, BLOCK)
    return shaped.sum(axis=(1, 3))


def block_costs(wide, tele):
    wide = wide.astype(np.int64)
    tele = tele.astype(np.int64)
    height = wide.shape[0]
    bands = height // BLOCK
    costs = np.zeros((bands, BLOCK_COLUMNS, OFFSETS), dtype=np.int64)

    # Pad the tele image by edge repetition so that every offset is a slice.
    padded = np.pad(tele, ((2, 2), (8, 8)), mode="edge")
    for dy in DY_RANGE:
        for dx in DX_RANGE:
            shifted = padded[2 + dy:2 + dy + height, 8 + dx:8 + dx + COLUMNS]
            costs[:, :, offset_index(dx, dy)] = block_sums(np.abs(wide - shifted))
    return costs


def parabola(minus, plus, best):
    # Round toward zero, and give 0 where the denominator is 0.
    numerator = 4 * (minus - plus)
    denominator = minus + plus - 2 * best
    safe = np.where(denominator == 0, 1, denominator)
    quotient = np.abs(numerator) // safe
    return np.where(denominator == 0, 0, np.sign(numerator) * quotient)


def match(costs):
    best_index = np.argmin(costs, axis=2)
    best = np.take_along_axis(costs, best_index[..., None], axis=2)[..., 0]

    # Find the second-best cost among the other 79 offsets.
    others = costs.copy()
    np.put_along_axis(others, best_index[..., None], np.iinfo(np.int64).max, axis=2)
    second = others.min(axis=2)

    # Confidence
    safe_second = np.where(second == 0, 1, second)
    ratio = np.minimum(255, (256 * (second - best)) // safe_second)
    conf = np.where(second == 0, 0, ratio)

    # Refine along and across the baseline.
    bx = best_index % 16 - 8
    by = best_index // 16 - 2
    grid = costs.reshape(costs.shape[0], costs.shape[1], 5, 16)

    def cost_at(dx, dy):
        column = np.clip(dx + 8, 0, 15)
        row = np.clip(dy + 2, 0, 4)
        picked = np.take_along_axis(grid, row[..., None, None], axis=2)[..., 0, :]
        return np.take_along_axis(picked, column[..., None], axis=2)[..., 0]

    fx = parabola(cost_at(bx - 1, by), cost_at(bx + 1, by), best)
    fx = np.where((bx == -8) | (bx == 7), 0, fx)
    fy = parabola(cost_at(bx, by - 1), cost_at(bx, by + 1), best)
    fy = np.where((by == -2) | (by == 2), 0, fy)

    # Raw flow
    dx = np.clip(8 * bx + fx, -64, 63)
    dy = np.clip(8 * by + fy, -16, 16)
    return {
        "costs": costs,
        "best": best,
        "second": second,
        "conf": conf,
        "bx": bx,
        "by": by,
        "fx": fx,
        "fy": fy,
        "dx": dx,
        "dy": dy,
    }


def raw_flow_word(dx, dy, conf):
    return (dx & 0x7F) | ((dy & 0x3F) << 7) | ((conf & 0xFF) << 13)


def rflow_word(rdx, rdy):
    return (rdx & 0x7F) | ((rdy & 0x3F) << 7)


# Regularization

def neighbor(field, band_step, column_step):
    bands, columns = field.shape
    rows = np.clip(np.arange(bands) + band_step, 0, bands - 1)
    cols = np.clip(np.arange(columns) + column_step, 0, columns - 1)
    return field[rows][:, cols]


def median_points(field):
    bands, columns = field.shape
    band = np.arange(bands)[:, None]
    column = np.arange(columns)[None, :]
    stripe_column = column % STRIPE_BLOCKS
    center = field

    # Replace unavailable neighbors by the center.
    no_up = band == 0
    no_left = stripe_column == 0
    no_up_right = no_up | (column == BLOCK_COLUMNS - 1)
    left = np.where(no_left, center, neighbor(field, 0, -1))
    up_left = np.where(no_up | no_left, center, neighbor(field, -1, -1))
    up = np.where(no_up, center, neighbor(field, -1, 0))
    up_right = np.where(no_up_right, center, neighbor(field, -1, 1))
    return np.stack([center, left, up_left, up, up_right], axis=2)


def regularize(dx, dy):
    rdx = np.sort(median_points(dx), axis=2)[..., 2]
    rdy = np.sort(median_points(dy), axis=2)[..., 2]
    return rdx, rdy


# Warp

def expand(block_field, height):
    return np.repeat(np.repeat(block_field, BLOCK, axis=0), BLOCK, axis=1)[:height]


def warp(tele, rdx, rdy):
    tele = tele.astype(np.int64)
    height = tele.shape[0]
    rows = np.arange(height)[:, None]
    columns = np.arange(COLUMNS)[None, :]
    pixel_dx = expand(rdx, height)
    pixel_dy = expand(rdy, height)

    # Split the flow into whole pixels and eighths.
    ix = pixel_dx >> 3
    ax = pixel_dx - 8 * ix
    iy = pixel_dy >> 3
    ay = pixel_dy - 8 * iy

    p00 = tele_at(tele, rows + iy, columns + ix)
    p01 = tele_at(tele, rows + iy, columns + ix + 1)
    p10 = tele_at(tele, rows + iy + 1, columns + ix)
    p11 = tele_at(tele, rows + iy + 1, columns + ix + 1)
    total = ((8 - ax) * (8 - ay) * p00 + ax * (8 - ay) * p01
             + (8 - ax) * ay * p10 + ax * ay * p11 + 32)
    return total >> 6


# Occlusion and block weight

def occlusion(rdx, occ_step):
    column = np.arange(rdx.shape[1])[None, :]
    stripe_column = column % STRIPE_BLOCKS
    left_step = np.abs(rdx - neighbor(rdx, 0, -1)) > occ_step
    right_step = np.abs(rdx - neighbor(rdx, 0, 1)) > occ_step
    seam = (stripe_column == STRIPE_BLOCKS - 1) & (column < BLOCK_COLUMNS - 1)
    return ((stripe_column >= 1) & left_step) | (seam & right_step)


def block_weight(conf, occluded, conf_offset, conf_gain):
    scaled = ((conf - conf_offset) * conf_gain) >> 5
    return np.where(occluded, 0, np.clip(scaled, 0, 64))


# Feathering and fusion

def feather_nodes(weight):
    bands = weight.shape[0]
    band = np.arange(bands)[:, None]
    column = np.arange(BLOCK_COLUMNS)[None, :]
    stripe_column = column % STRIPE_BLOCKS
    node_c = weight
    node_l = neighbor(weight, 0, -1)
    node_u = neighbor(weight, -1, 0)
    node_ul = neighbor(weight, -1, -1)

    # Ramp column 31 toward the next stripe's column 0.
    seam = (stripe_column == STRIPE_BLOCKS - 1) & (column < BLOCK_COLUMNS - 1)
    node_c = np.where(seam, neighbor(weight, 0, 1), node_c)
    node_u = np.where(seam, neighbor(weight, -1, 1), node_u)

    # Hold the nodes at the top edge.
    top = band == 0
    node_u = np.where(top, node_c, node_u)
    node_ul = np.where(top, node_l, node_ul)

    # Hold the nodes at a stripe's left edge.
    left_edge = stripe_column == 0
    node_l = np.where(left_edge, node_c, node_l)
    node_ul = np.where(left_edge, node_u, node_ul)
    return node_c, node_l, node_u, node_ul


def feather(weight):
    bands = weight.shape[0]
    height = bands * BLOCK
    node_c, node_l, node_u, node_ul = (expand(node, height) for node in feather_nodes(weight))
    a = (np.arange(COLUMNS) % BLOCK + 1)[None, :]
    b = (np.arange(height) % BLOCK + 1)[:, None]
    return ((8 - a) * (8 - b) * node_ul + a * (8 - b) * node_u
            + (8 - a) * b * node_l + a * b * node_c)


def fuse(pixel_weight, warped, wide):
    wide = wide.astype(np.int64)
    return (pixel_weight * warped + (4096 - pixel_weight) * wide + 2048) >> 12


def flow_weight_word(rdx, rdy, weight, conf, occluded):
    return ((rdx & 0x7F) | ((rdy & 0x3F) << 7) | ((weight & 0x7F) << 13)
            | ((conf & 0xFF) << 20) | (occluded.astype(np.int64) << 28))


# Output order

def output_blocks(bands):
    for band in range(bands):
        for stripe_column in range(STRIPE_BLOCKS):
            for stripe in range(STRIPES):
                yield band, stripe * STRIPE_BLOCKS + stripe_column


def stripe_blocks(bands, stripe):
    for band in range(bands):
        for stripe_column in range(STRIPE_BLOCKS):
            yield band, stripe * STRIPE_BLOCKS + stripe_column


def pack_pixels(pixels, width):
    # Pack groups of four along the last axis, pixel p at bits width*p up.
    # Words wider than 63 bits are held as Python integers.
    kind = np.int64 if 4 * width < 64 else object
    word = np.zeros(pixels.shape[:-1], dtype=kind)
    for p in range(4):
        word = word | (pixels[..., p].astype(kind) << (width * p))
    return word


def block_beats(image, band, column, width=10):
    block = image[8 * band:8 * band + 8, 8 * column:8 * column + 8]
    return pack_pixels(block.reshape(16, 4), width)


def fused_beats(fused, bands):
    beats = [block_beats(fused, band, column) for band, column in output_blocks(bands)]
    return np.concatenate(beats)


def flow_words(words, bands):
    return np.array([words[band, column] for band, column in output_blocks(bands)], dtype=np.int64)


# Whole frame

def run_frame(wide, tele, settings):
    bands = settings["bands"]
    height = 8 * bands
    if wide.shape != (height, COLUMNS) or tele.shape != (height, COLUMNS):
        raise ValueError(f"frame images must be {height} x {COLUMNS}")

    result = match(block_costs(wide, tele))
    result["raw_word"] = raw_flow_word(result["dx"], result["dy"], result["conf"])
    rdx, rdy = regularize(result["dx"], result["dy"])
    result["rdx"] = rdx
    result["rdy"] = rdy
    result["rflow_word"] = rflow_word(rdx, rdy)
    result["warped"] = warp(tele, rdx, rdy)
    occluded = occlusion(rdx, settings["occ_step"])
    weight = block_weight(result["conf"], occluded, settings["conf_offset"], settings["conf_gain"])
    result["occluded"] = occluded
    result["weight"] = weight
    result["pixel_weight"] = feather(weight)
    result["fused"] = fuse(result["pixel_weight"], result["warped"], wide)
    result["fw_word"] = flow_weight_word(rdx, rdy, weight, result["conf"], occluded)
    result["fused_beats"] = fused_beats(result["fused"], bands)
    result["flow_words"] = flow_words(result["fw_word"], bands)
    return result


# Input beats and splitter streams

def line_beats(image):
    return pack_pixels(image.reshape(image.shape[0], 256, 4), 10)


def tile_tele_beats(tele, stripe):
    # Send beats 64k-2 to 64k+65, with column 0 or 1023 repeated outside the image.
    beats = []
    for beat in range(64 * stripe - 2, 64 * stripe + 66):
        columns = np.clip(np.arange(4 * beat, 4 * beat + 4), 0, COLUMNS - 1)
        beats.append(pack_pixels(tele[:, columns], 10))
    return np.stack(beats, axis=1)


def tile_wide_beats(wide, stripe):
    return line_beats(wide)[:, 64 * stripe:64 * stripe + 64]


def tile_warp_beats(warped, wide, bands, stripe):
    pairs = warped.astype(np.int64) | (wide.astype(np.int64) << 10)
    beats = [block_beats(pairs, band, column, 20) for band, column in stripe_blocks(bands, stripe)]
    return np.concatenate(beats)


def tile_words(field, bands, stripe):
    return np.array([field[band, column] for band, column in stripe_blocks(bands, stripe)], dtype=np.int64)
