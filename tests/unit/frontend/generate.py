#!/usr/bin/env python3
"""Front-end unit stimulus"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.engine import Context  # noqa: E402
from model.formats import (  # noqa: E402
    MERGE_GPM, MERGE_MMVD, MERGE_REGULAR, MERGE_SUBBLOCK, MODE_TYPE_ALL, MODE_TYPE_INTER, MODE_TYPE_INTRA,
    PRED_BI, PRED_INTER, PRED_INTRA, PRED_L0, PRED_L1, PRED_SKIP, SLICE_B, SLICE_I, SLICE_P,
    ContextInit, CuPacket, MvdPacket, SliceSettings, bypass_field, context_field, empty_field, marker_field,
    start_field, terminate_field)
from model.motion import MotionBinarizer, cu_flags, group_bins  # noqa: E402

CTU_UNITS = 32
MVD_LIMIT = 1 << 17


class Picture:
    """CTU rows of one picture, with slice numbers in raster order."""

    def __init__(self, first_row, rows, columns, slice_of):
        self.first_row = first_row
        self.rows = rows
        self.columns = columns
        self.slice_of = slice_of


def random_settings(rng, slice_type):
    settings = SliceSettings(
        slice_type=slice_type,
        slice_qp=rng.randrange(64),
        num_ref_idx_active_l0=rng.choice([1, 1, 2, 3, 4, 5, 8, 15]),
        num_ref_idx_active_l1=rng.choice([1, 1, 2, 3, 4, 6, 9, 15]),
        max_num_merge_cand=rng.randint(1, 6),
        max_num_subblock_merge_cand=rng.randint(0, 5),
        max_num_gpm_merge_cand=rng.choice([0, 2, 3, 4, 5, 6]),
        affine_enabled=rng.randrange(2),
        six_param_affine_enabled=rng.randrange(2),
        mmvd_enabled=rng.randrange(2),
        gpm_enabled=rng.randrange(2),
    )
    settings.check()
    return settings


def random_mvd(rng):
    choice = rng.random()
    if choice < 0.3:
        return 0
    if choice < 0.45:
        return rng.choice([-1, 1])
    if choice < 0.7:
        return rng.choice([-1, 1]) * rng.randint(2, 20)
    if choice < 0.85:
        return rng.choice([-1, 1]) * rng.randint(21, 1000)
    if choice < 0.95:
        return rng.randint(-MVD_LIMIT, MVD_LIMIT - 1)
    return rng.choice([MVD_LIMIT - 1, -MVD_LIMIT, -(MVD_LIMIT - 1), MVD_LIMIT - 2])


def partition(rng, x0, y0, width, height, leaves, allow_quad=True):
    """Split a region as VVC's coding tree does, appending (x0, y0, width, height) in coding order."""
    size = max(width, height)
    stop = {128: 0.05, 64: 0.3, 32: 0.45, 16: 0.5, 8: 0.55, 4: 0.7}[size]
    options = []
    if allow_quad and width == height and width >= 8:
        options += ["quad"] * 2
    if width >= 8:
        options.append("binary_vertical")
    if height >= 8:
        options.append("binary_horizontal")
    if width >= 16:
        options.append("ternary_vertical")
    if height >= 16:
        options.append("ternary_horizontal")
    if not options or rng.random() < stop:
        leaves.append((x0, y0, width, height))
        return
    split = rng.choice(options)
    if split == "quad":
        half = width // 2
        for dy in (0, half):
            for dx in (0, half):
                partition(rng, x0 + dx, y0 + dy, half, half, leaves, True)
    elif split == "binary_vertical":
        for dx in (0, width // 2):
            partition(rng, x0 + dx, y0, width // 2, height, leaves, False)
    elif split == "binary_horizontal":
        for dy in (0, height // 2):
            partition(rng, x0, y0 + dy, width, height // 2, leaves, False)
    elif split == "ternary_vertical":
        quarter = width // 4
        for dx, part in ((0, quarter), (quarter, 2 * quarter), (3 * quarter, quarter)):
            partition(rng, x0 + dx, y0, part, height, leaves, False)
    else:
        quarter = height // 4
        for dy, part in ((0, quarter), (quarter, 2 * quarter), (3 * quarter, quarter)):
            partition(rng, x0, y0 + dy, width, part, leaves, False)


def random_cu(rng, settings, width, height):
    """Decisions of one CU that the slice settings allow, and its motion vector differences."""
    fields = {}
    vectors = []
    if width == 4 and height == 4:
        mode_type = rng.choice([MODE_TYPE_ALL, MODE_TYPE_INTRA])
    else:
        mode_type = rng.choices([MODE_TYPE_ALL, MODE_TYPE_INTER, MODE_TYPE_INTRA], [18, 1, 1])[0]
    fields["mode_type"] = mode_type
    if settings.slice_type == SLICE_I or (width == 4 and height == 4) or mode_type == MODE_TYPE_INTRA:
        if mode_type == MODE_TYPE_INTER:
            fields["mode_type"] = MODE_TYPE_ALL
        fields["pred"] = PRED_INTRA
        return fields, vectors
    choices = [PRED_SKIP, PRED_INTER]
    if mode_type == MODE_TYPE_ALL:
        choices.append(PRED_INTRA)
    pred = rng.choice(choices)
    fields["pred"] = pred
    if pred == PRED_INTRA:
        return fields, vectors
    merged = pred == PRED_SKIP or rng.random() < 0.5
    if pred == PRED_INTER:
        fields["general_merge_flag"] = int(merged)
    if merged:
        regular_coded = (width < 128 and height < 128 and settings.gpm_enabled and settings.slice_type == SLICE_B
                         and width >= 8 and height >= 8 and width < 8 * height and height < 8 * width
                         and settings.max_num_gpm_merge_cand >= 2)
        types = [MERGE_REGULAR]
        if settings.mmvd_enabled:
            types.append(MERGE_MMVD)
        if settings.max_num_subblock_merge_cand > 0 and width >= 8 and height >= 8:
            types.append(MERGE_SUBBLOCK)
        if regular_coded:
            types.append(MERGE_GPM)
        merge_type = rng.choice(types)
        fields["merge_type"] = merge_type
        if merge_type == MERGE_SUBBLOCK:
            fields["merge_idx"] = rng.randrange(settings.max_num_subblock_merge_cand)
        elif merge_type == MERGE_REGULAR:
            fields["merge_idx"] = rng.randrange(settings.max_num_merge_cand)
        elif merge_type == MERGE_MMVD:
            fields["mmvd_cand_flag"] = rng.randrange(2) if settings.max_num_merge_cand > 1 else 0
            fields["mmvd_distance_idx"] = rng.randrange(8)
            fields["mmvd_direction_idx"] = rng.randrange(4)
        else:
            fields["merge_gpm_partition_idx"] = rng.randrange(64)
            fields["merge_idx"] = rng.randrange(settings.max_num_gpm_merge_cand)
            fields["merge_gpm_idx1"] = rng.randrange(settings.max_num_gpm_merge_cand - 1)
        return fields, vectors
    if settings.slice_type == SLICE_B:
        directions = [PRED_L0, PRED_L1] if width + height == 12 else [PRED_L0, PRED_L1, PRED_BI]
        direction = rng.choice(directions)
    else:
        direction = PRED_L0
    fields["inter_pred_idc"] = direction
    affine = 0
    six = 0
    if settings.affine_enabled and width >= 16 and height >= 16:
        affine = rng.randrange(2)
        if affine and settings.six_param_affine_enabled:
            six = rng.randrange(2)
    fields["inter_affine_flag"] = affine
    fields["cu_affine_type_flag"] = six
    points = 2 + six if affine else 1
    for name, active, excluded in (("l0", settings.num_ref_idx_active_l0, PRED_L1),
                                   ("l1", settings.num_ref_idx_active_l1, PRED_L0)):
        if direction == excluded:
            continue
        fields["ref_idx_" + name] = rng.randrange(active)
        fields["mvp_" + name + "_flag"] = rng.randrange(2)
        vectors += [(random_mvd(rng), random_mvd(rng)) for _ in range(points)]
    return fields, vectors


class Generator:
    def __init__(self, seed, lanes, lane, pictures, rows, columns, empty_rate, quiet_words):
        self.rng = random.Random(seed)
        self.lanes = lanes
        self.lane = lane
        self.columns = columns
        self.empty_rate = empty_rate
        self.quiet_words = quiet_words
        self.pictures = []
        first = 0
        for _ in range(pictures):
            ctus = rows * columns
            starts = sorted({0} | {self.rng.randrange(ctus) for _ in range(self.rng.randint(0, 3))})
            slice_of = []
            for index in range(ctus):
                slice_of.append(sum(1 for start in starts if start <= index) - 1)
            self.pictures.append(Picture(first, rows, columns, slice_of))
            first += rows
        self.total_rows = first
        self.flags = {}
        self.cu_words = []
        self.bin_fields = []
        self.groups = []
        self.inits = []
        self.above_words = {}
        self.cu_count = 0
        self.context_bins = 0
        self.notes = []

    def picture_of(self, row):
        for picture in self.pictures:
            if picture.first_row <= row < picture.first_row + picture.rows:
                return picture
        raise ValueError(row)

    def ctu_slice(self, row, column):
        picture = self.picture_of(row)
        return picture.slice_of[(row - picture.first_row) * self.columns + column]

    def neighbour(self, row, x, y, available):
        if not available:
            return None
        return self.flags[(row, x, y)]

    def add_fields(self, fields, stream):
        for field in fields:
            while self.rng.random() < self.empty_rate:
                stream.append(self.rng.choice([empty_field(), empty_field() | (3 << 8)]))
            stream.append(field)

    def random_fields(self, count):
        fields = []
        for _ in range(count):
            if self.rng.random() < 0.75:
                fields.append(context_field(self.rng.randrange(31, 512), self.rng.randrange(2)))
            else:
                length = self.rng.randint(1, 4)
                fields.append(bypass_field([self.rng.randrange(2) for _ in range(length)]))
        return fields

    def expect_fields(self, fields):
        for field in fields:
            kind = field >> 10
            if kind == 3 and ((field >> 8) & 3) != 2:
                continue
            if kind == 3:
                self.groups.append((3 << 10) | (field & 1))
            else:
                self.groups.append(field)

    def context_init(self, settings, packets, stream):
        for index in range(packets):
            first = self.rng.randrange(0, 500)
            count = self.rng.randint(1, min(11, 512 - first))
            entries = [self.rng.randrange(1024) for _ in range(count)]
            last = int(index == packets - 1)
            stream.append(ContextInit(entries, lane=self.lane, last=last, first=first).to_word())
            for offset, entry in enumerate(entries):
                context = Context.from_entry(entry, settings.slice_qp)
                state = context.p0 | (context.p1 << 10) | (context.shift_idx << 24)
                self.inits.append((int(last and offset == count - 1) << 41) | ((first + offset) << 32) | state)

    def run(self):
        row_settings = {}
        binarizers = {}
        slice_settings = {}
        for picture in self.pictures:
            slice_type = self.rng.choice([SLICE_B, SLICE_B, SLICE_P, SLICE_I])
            for number in sorted(set(picture.slice_of)):
                slice_settings[(picture.first_row, number)] = random_settings(
                    self.rng, slice_type if self.rng.random() < 0.7 else self.rng.choice([SLICE_B, SLICE_P, SLICE_I]))
        for row in range(self.total_rows):
            picture = self.picture_of(row)
            mine = row % self.lanes == self.lane
            fields_before_start = []
            for column in range(self.columns):
                number = self.ctu_slice(row, column)
                settings = slice_settings[(picture.first_row, number)]
                settings.lane = self.lane
                binarizer = binarizers.setdefault(id(settings), MotionBinarizer(settings))
                new_slice = column == 0 or number != self.ctu_slice(row, column - 1)
                ctu_index = (row - picture.first_row) * self.columns + column
                slice_start = ctu_index == 0 or picture.slice_of[ctu_index - 1] != number
                left_avail = column > 0 and self.ctu_slice(row, column - 1) == number
                above_avail = row > picture.first_row and self.ctu_slice(row - 1, column) == number
                if mine and new_slice:
                    self.cu_words.append(settings.to_word())
                    can_sync = column == 0 and row > picture.first_row and not slice_start
                    sync = int(can_sync and self.rng.random() < 0.7)
                    if not sync:
                        self.context_init(settings, self.rng.randint(1, 4), self.cu_words)
                        if self.rng.random() < 0.3:
                            settings.slice_qp = (settings.slice_qp + self.rng.randint(1, 63)) % 64
                            self.cu_words.append(settings.to_word())
                    start = [start_field(sync)]
                    self.add_fields(fields_before_start + start, self.bin_fields)
                    self.expect_fields(start)
                    fields_before_start = []
                leaves = []
                partition(self.rng, 0, 0, 128, 128, leaves)
                for index, (x, y, width, height) in enumerate(leaves):
                    x0 = x // 4
                    y0 = y // 4
                    fields, vectors = random_cu(self.rng, settings, width, height)
                    last_cu = index == len(leaves) - 1
                    cu = CuPacket(lane=self.lane, first_cu=int(index == 0), last_cu=int(last_cu),
                                  last_ctu=int(last_cu and column == self.columns - 1),
                                  ctu_left_avail=int(left_avail), ctu_above_avail=int(above_avail),
                                  x0=x0, y0=y0, log2_width=width.bit_length() - 1,
                                  log2_height=height.bit_length() - 1, **fields)
                    picture_x = column * CTU_UNITS + x0
                    left = self.neighbour(row, picture_x - 1, y0, x0 > 0 or left_avail)
                    if y0 > 0:
                        above = self.neighbour(row, picture_x, y0 - 1, True)
                    else:
                        above = self.neighbour(row - 1, picture_x, CTU_UNITS - 1, above_avail)
                    bins = binarizer.cu_bins(cu, vectors, left, above)
                    flags = cu_flags(cu)
                    for dy in range(height // 4):
                        for dx in range(width // 4):
                            self.flags[(row, picture_x + dx, y0 + dy)] = flags
                    if not mine:
                        continue
                    self.cu_count += 1
                    self.cu_words.append(cu.to_word())
                    for start in range(0, len(vectors), 3):
                        self.cu_words.append(MvdPacket.from_vectors(self.lane, vectors[start:start + 3]).to_word())
                    before = self.random_fields(self.rng.randint(0, 3))
                    after = self.random_fields(self.rng.choice([0, 0, 1, 2, 5, 12]))
                    self.add_fields(before + [marker_field()] + after, self.bin_fields)
                    self.expect_fields(before)
                    self.notes.append((len(self.groups), cu, vectors, repr(settings)))
                    for kind, item in group_bins(bins):
                        if kind == "c":
                            self.groups.append((item.context << 1) | item.value)
                            self.context_bins += 1
                        else:
                            value = 0
                            for position, bin_value in enumerate(item):
                                value |= bin_value << (3 - position)
                            self.groups.append((1 << 10) | ((len(item) - 1) << 8) | value)
                    self.expect_fields(after)
                for word in range(8):
                    value = 0
                    for offset in range(4):
                        flags = self.flags[(row, column * CTU_UNITS + 4 * word + offset, CTU_UNITS - 1)]
                        value |= (flags.skip | (flags.intra << 1) | (flags.affine << 2)) << (8 * offset)
                    self.above_words[(row, column, word)] = value
                if not mine:
                    continue
                last_in_row = column == self.columns - 1
                ctu_next = ctu_index + 1
                end_of_slice = last_in_row and row == picture.first_row + picture.rows - 1
                if not end_of_slice and ctu_next < len(picture.slice_of):
                    end_of_slice = picture.slice_of[ctu_next] != number
                if last_in_row and not end_of_slice and self.rng.random() < 0.5:
                    ending = [terminate_field(0, ctu_end=1), terminate_field(1, row_end=1)]
                elif last_in_row:
                    ending = [terminate_field(1, ctu_end=1, row_end=1)]
                else:
                    ending = [terminate_field(int(end_of_slice), ctu_end=1)]
                self.add_fields(ending, self.bin_fields)
                self.expect_fields(ending)
                if self.rng.random() < self.quiet_words:
                    fields_before_start = [empty_field()] * 5 * self.rng.randint(1, 3)

    def bin_words(self):
        words = []
        fields = list(self.bin_fields)
        while fields:
            take = self.rng.randint(1, 5) if self.rng.random() < 0.3 else 5
            chunk = fields[:take]
            fields = fields[take:]
            chunk += [empty_field()] * (5 - len(chunk))
            word = self.lane << 62
            for index, field in enumerate(chunk):
                word |= field << (12 * index)
            words.append(word)
            if self.rng.random() < self.quiet_words:
                words.append((self.lane << 62) | sum(empty_field() << (12 * index) for index in range(5)))
        return words

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        words = self.bin_words()
        above = [self.above_words.get((row, column, word), 0)
                 for row in range(self.total_rows) for column in range(self.columns) for word in range(8)]

        def dump(name, values, digits):
            with open(os.path.join(directory, name), "w") as handle:
                for value in values:
                    handle.write(f"{value:0{digits}x}\n")

        dump("cu.hex", self.cu_words, 32)
        dump("bin.hex", words, 16)
        dump("groups.hex", self.groups, 3)
        dump("init.hex", self.inits, 11)
        dump("above.hex", above, 8)
        with open(os.path.join(directory, "notes.txt"), "w") as handle:
            for index, cu, vectors, settings in self.notes:
                handle.write(f"{index}: {cu!r} {vectors} {settings}\n")
        dump("meta.hex", [len(self.cu_words), len(words), len(self.groups), len(self.inits), self.total_rows,
                          self.columns, self.lanes, self.lane], 8)
        print(f"generate: {directory}: {self.cu_count} CUs, {len(self.cu_words)} CU-link words, "
              f"{len(words)} bin words, {len(self.groups)} groups, {len(self.inits)} init writes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--pictures", type=int, default=2)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--columns", type=int, default=3)
    parser.add_argument("--empty-rate", type=float, default=0.1)
    parser.add_argument("--quiet-words", type=float, default=0.05)
    options = parser.parse_args()
    generator = Generator(options.seed, options.lanes, options.lane, options.pictures, options.rows,
                          options.columns, options.empty_rate, options.quiet_words)
    generator.run()
    generator.write(options.directory)


if __name__ == "__main__":
    main()
