#!/usr/bin/env python3
# =============================================================================
# warp_model.py: bit-exact reference model of Ankogel-WARP
# =============================================================================

import argparse
import os
import sys

MASK32 = (1 << 32) - 1
PIXEL_MASK = (1 << 30) - 1
BLOCK = 16
BOX = 20

# =============================================================================
# Register map
# =============================================================================

REG_ID          = 0x00
REG_CTRL        = 0x01
REG_STATUS      = 0x02
REG_FRAME       = 0x03
REG_MESH_BASE   = 0x04
REG_MESH_STRIDE = 0x05

STATUS_BUSY       = 1 << 0
STATUS_CLAMP      = 1 << 1
STATUS_CAMERA_ERR = 1 << 2
STATUS_VERTEX_ERR = 1 << 3
STATUS_FILL_ERR   = 1 << 4

ID_VALUE = 0x57415250

MESH_BURST_BEATS = 8
BOX_ROW_BEATS    = 10


def reg_cam_base(camera):
    return 0x08 + 4 * camera


def reg_cam_stride(camera):
    return 0x09 + 4 * camera


def reg_cam_size(camera):
    return 0x0A + 4 * camera


def reg_cam_h(camera, index):
    return 0x20 + 16 * camera + index


def register_mask(address):
    """Bits that the register at this address stores, or None if unlisted."""
    if address == REG_CTRL:
        return 0x1
    if address == REG_FRAME:
        return 0x003F007F
    if address == REG_MESH_BASE:
        return 0xFFFFFFC0
    if address == REG_MESH_STRIDE:
        return 0x0000FFC0
    for camera in range(4):
        if address == reg_cam_base(camera):
            return 0xFFFFFFF8
        if address == reg_cam_stride(camera):
            return 0x0000FFF8
        if address == reg_cam_size(camera):
            return 0x0FFF0FFE
        if reg_cam_h(camera, 0) <= address <= reg_cam_h(camera, 8):
            return MASK32
    return None


def apply_writes(writes, registers=None):
    """Register file after a list of (address, data) writes."""
    registers = dict(registers or {})
    for address, data in writes:
        mask = register_mask(address)
        if mask is None or address == REG_CTRL:
            continue
        registers[address] = data & mask
    return registers


# =============================================================================
# Shadow copy
# =============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


class Camera:
    def __init__(self, base, stride, width, height, coefficients):
        self.base = base
        self.stride = stride
        self.width = width
        self.height = height
        self.h = coefficients


class Shadow:
    def __init__(self, registers):
        def read(address):
            if address not in registers:
                raise KeyError("register 0x%02X was never written" % address)
            return registers[address] & register_mask(address)

        frame = read(REG_FRAME)
        self.width = saturate(frame & 0x7F, 1, 80)
        self.height = saturate((frame >> 16) & 0x3F, 1, 48)
        self.mesh_base = read(REG_MESH_BASE)
        self.mesh_stride = read(REG_MESH_STRIDE)

        self.cameras = []
        for camera in range(4):
            size = read(reg_cam_size(camera))
            coefficients = [signed(read(reg_cam_h(camera, k)), 32) for k in range(9)]
            self.cameras.append(Camera(
                base=read(reg_cam_base(camera)),
                stride=read(reg_cam_stride(camera)),
                width=max(size & 0xFFE, BOX),
                height=max((size >> 16) & 0xFFF, BOX),
                coefficients=coefficients))

    @property
    def bursts_per_row(self):
        return (self.width + 1 + 3) // 4


# =============================================================================
# Memory access
# =============================================================================

def read_beat(memory, address):
    address &= MASK32
    if address & 7:
        raise ValueError("unaligned beat address 0x%08X" % address)
    index = address >> 3
    if index not in memory:
        raise KeyError("beat at 0x%08X is not in the memory image" % address)
    return memory[index]


# =============================================================================
# Mesh fetch and parse
# =============================================================================

class Vertex:
    def __init__(self, beat0, beat1):
        self.plane = [(signed(beat0, 16), signed(beat0 >> 16, 16)),
                      (signed(beat0 >> 32, 16), signed(beat0 >> 48, 16))]
        self.camera = [beat1 & 3, (beat1 >> 2) & 3]
        self.weight = min((beat1 >> 4) & 0x1FF, 256)
        self.position = [(0, 0), (0, 0)]

    def slot_weight(self, slot):
        return self.weight if slot == 0 else 256 - self.weight


def mesh_requests(shadow):
    requests = []
    for row in range(shadow.height + 1):
        for burst in range(shadow.bursts_per_row):
            address = (shadow.mesh_base + row * shadow.mesh_stride + 64 * burst) & MASK32
            requests.append((address, MESH_BURST_BEATS))
    return requests


def read_mesh(shadow, memory):
    """Vertex rows 0 to HEIGHT, columns 0 to WIDTH, as fetched in bursts."""
    rows = []
    requests = iter(mesh_requests(shadow))
    for row in range(shadow.height + 1):
        vertices = []
        for burst in range(shadow.bursts_per_row):
            address, beats = next(requests)
            data = [read_beat(memory, address + 8 * beat) for beat in range(beats)]
            for slot in range(4):
                if len(vertices) <= shadow.width:
                    vertices.append(Vertex(data[2 * slot], data[2 * slot + 1]))
        rows.append(vertices)
    return rows


# =============================================================================
# Vertex transform
# =============================================================================

def reciprocal(zn):
    return ((1 << 33) - 1) // zn


def project(numerator, z):
    """Position in 1/16 pixel before saturation, for Z > 0."""
    shift = z.bit_length() - 17
    if shift >= 0:
        zn = z >> shift
        scaled = numerator >> shift
    else:
        zn = z << -shift
        scaled = numerator << -shift
    scaled = saturate(scaled, -(1 << 31), (1 << 31) - 1)
    return (scaled * reciprocal(zn) + (1 << 28)) >> 29


def camera_position(h, u, v):
    """(x, y, error) in 12.4 for plane coordinates u and v."""
    x_sum = h[0] * u + h[1] * v + 16 * h[2]
    y_sum = h[3] * u + h[4] * v + 16 * h[5]
    z_sum = h[6] * u + h[7] * v + 16 * h[8]
    if z_sum <= 0:
        return 0, 0, True

    x = project(x_sum, z_sum)
    y = project(y_sum, z_sum)
    error = not (0 <= x <= 0xFFFF and 0 <= y <= 0xFFFF)
    return saturate(x, 0, 0xFFFF), saturate(y, 0, 0xFFFF), error


def transform_mesh(shadow, rows):
    """Fill in every vertex position and return True on a vertex error."""
    error = False
    for vertices in rows:
        for vertex in vertices:
            for slot in range(2):
                h = shadow.cameras[vertex.camera[slot]].h
                u, v = vertex.plane[slot]
                x, y, slot_error = camera_position(h, u, v)
                vertex.position[slot] = (x, y)
                error |= slot_error
    return error


# =============================================================================
# Block setup
# =============================================================================

class SlotSetup:
    def __init__(self, slot, corners, shadow):
        self.slot = slot
        self.in_use = any(corner.slot_weight(slot) > 0 for corner in corners)
        self.camera = corners[0].camera[slot]
        self.camera_error = self.in_use and any(
            corner.camera[slot] != self.camera for corner in corners)

        camera = shadow.cameras[self.camera]
        xs = [corner.position[slot][0] for corner in corners]
        ys = [corner.position[slot][1] for corner in corners]
        self.ox = min((min(xs) >> 4) & ~1, camera.width - BOX)
        self.oy = min(min(ys) >> 4, camera.height - BOX)
        self.x = interpolate(*xs)
        self.y = interpolate(*ys)

    def box_requests(self, shadow):
        camera = shadow.cameras[self.camera]
        requests = []
        for row in range(BOX):
            address = camera.base + (self.oy + row) * camera.stride + 4 * self.ox
            requests.append((address & MASK32, BOX_ROW_BEATS))
        return requests

    def read_box(self, shadow, memory):
        box = []
        for address, beats in self.box_requests(shadow):
            pixels = []
            for beat in range(beats):
                data = read_beat(memory, address + 8 * beat)
                pixels.append(data & PIXEL_MASK)
                pixels.append((data >> 32) & PIXEL_MASK)
            box.append(pixels)
        return box


class BlockSetup:
    def __init__(self, row, column, rows, shadow):
        self.row = row
        self.column = column
        corners = [rows[row][column], rows[row][column + 1],
                   rows[row + 1][column], rows[row + 1][column + 1]]
        self.slots = [SlotSetup(slot, corners, shadow) for slot in range(2)]
        self.weight = interpolate(*[corner.weight for corner in corners])

    @property
    def seam(self):
        return self.slots[0].in_use and self.slots[1].in_use

    @property
    def camera_error(self):
        return any(slot.camera_error for slot in self.slots)


# =============================================================================
# Interpolation
# =============================================================================

def interpolate(q00, q01, q10, q11):
    """Q[j][i] of a block by the stepping form, 1/16 units kept as given."""
    b = q01 - q00
    c = q10 - q00
    d = q11 - q10 - q01 + q00

    row_start = 256 * q00
    column_step = 16 * b
    result = []
    for _ in range(BLOCK):
        value = row_start
        row = []
        for _ in range(BLOCK):
            row.append((value + 128) >> 8)
            value += column_step
        result.append(row)
        row_start += 16 * c
        column_step += d
    return result


def footprint(coordinate, origin):
    """(index, fraction, clamped) of one box-relative coordinate."""
    relative = coordinate - 16 * origin
    clamped = saturate(relative, 0, 304)
    index = min(clamped >> 4, 18)
    return index, clamped - 16 * index, clamped != relative


# =============================================================================
# Filter and blend
# =============================================================================

CHANNEL_SHIFTS = (20, 10, 0)


def filter_sample(box, ix, fx, iy, fy):
    p00 = box[iy][ix]
    p01 = box[iy][ix + 1]
    p10 = box[iy + 1][ix]
    p11 = box[iy + 1][ix + 1]

    sample = 0
    for shift in CHANNEL_SHIFTS:
        c00 = (p00 >> shift) & 0x3FF
        c01 = (p01 >> shift) & 0x3FF
        c10 = (p10 >> shift) & 0x3FF
        c11 = (p11 >> shift) & 0x3FF
        h0 = c00 * (16 - fx) + c01 * fx
        h1 = c10 * (16 - fx) + c11 * fx
        sample |= ((h0 * (16 - fy) + h1 * fy + 128) >> 8) << shift
    return sample


def blend(sample0, sample1, weight):
    pixel = 0
    for shift in CHANNEL_SHIFTS:
        s0 = (sample0 >> shift) & 0x3FF
        s1 = (sample1 >> shift) & 0x3FF
        pixel |= ((s0 * weight + s1 * (256 - weight) + 128) >> 8) << shift
    return pixel


def output_beat(pixel, sof, eob, eof):
    return pixel | (eof << 30) | (eob << 31) | (sof << 32)


# =============================================================================
# Frame
# =============================================================================

def prepare_frame(registers, memory):
    """Shadow set, vertex rows, block setups and the vertex error flag."""
    shadow = Shadow(registers)
    rows = read_mesh(shadow, memory)
    vertex_error = transform_mesh(shadow, rows)
    blocks = [BlockSetup(row, column, rows, shadow)
              for row in range(shadow.height)
              for column in range(shadow.width)]
    return shadow, rows, blocks, vertex_error


def render_block(block, shadow, memory):
    """Pixels of one block in raster order and its clamp flag."""
    boxes = [slot.read_box(shadow, memory) if slot.in_use else None
             for slot in block.slots]
    clamp = False
    pixels = []
    for j in range(BLOCK):
        for i in range(BLOCK):
            samples = [0, 0]
            for slot in block.slots:
                if not slot.in_use:
                    continue
                ix, fx, x_clamped = footprint(slot.x[j][i], slot.ox)
                iy, fy, y_clamped = footprint(slot.y[j][i], slot.oy)
                clamp |= x_clamped or y_clamped
                samples[slot.slot] = filter_sample(boxes[slot.slot], ix, fx, iy, fy)
            pixels.append(blend(samples[0], samples[1], block.weight[j][i]))
    return pixels, clamp


def run_frame(registers, memory):
    """Output beats of one frame and STATUS after it."""
    shadow, rows, blocks, vertex_error = prepare_frame(registers, memory)

    status = STATUS_VERTEX_ERR if vertex_error else 0
    beats = []
    for number, block in enumerate(blocks):
        if block.camera_error:
            status |= STATUS_CAMERA_ERR
        pixels, clamp = render_block(block, shadow, memory)
        if clamp:
            status |= STATUS_CLAMP
        last_block = number == len(blocks) - 1
        for index, pixel in enumerate(pixels):
            sof = number == 0 and index == 0
            eob = index == len(pixels) - 1
            beats.append(output_beat(pixel, int(sof), int(eob), int(eob and last_block)))
    return beats, status


def fill_requests(registers, memory):
    """Mesh bursts and box rows, each list in issue order, as (address, beats)."""
    shadow, rows, blocks, vertex_error = prepare_frame(registers, memory)
    boxes = []
    for block in blocks:
        for slot in block.slots:
            if slot.in_use:
                boxes.extend(slot.box_requests(shadow))
    return mesh_requests(shadow), boxes


# =============================================================================
# Case files
# =============================================================================

def read_hex_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.startswith("//")]


def read_regs(path):
    writes = []
    for line in read_hex_lines(path):
        word = int(line, 16)
        if word == 0xFFFFFFFFFF:
            break
        writes.append((word >> 32, word & MASK32))
    return writes


def read_mem(path):
    memory = {}
    index = 0
    for line in read_hex_lines(path):
        if line.startswith("@"):
            index = int(line[1:], 16)
            continue
        memory[index] = int(line, 16)
        index += 1
    return memory


def read_expect(path):
    beats = []
    for line in read_hex_lines(path):
        word = int(line, 16)
        if word == 0xFFFFFFFFF:
            break
        beats.append(word)
    return beats


def format_requests(mesh, boxes):
    lines = ["mesh %08X %02X" % (address, beats - 1) for address, beats in mesh]
    lines += ["box %08X %02X" % (address, beats - 1) for address, beats in boxes]
    return lines


def check_case(folder):
    """Rerun the model on a case folder and compare with its expected files."""
    registers = apply_writes(read_regs(os.path.join(folder, "regs.hex")))
    memory = read_mem(os.path.join(folder, "mem.hex"))
    beats, status = run_frame(registers, memory)
    mesh, boxes = fill_requests(registers, memory)

    errors = []
    expected = read_expect(os.path.join(folder, "expect.hex"))
    if beats != expected:
        first = next((n for n, (a, b) in enumerate(zip(beats, expected)) if a != b),
                     min(len(beats), len(expected)))
        errors.append("expect.hex differs at beat %d" % first)
    expected_status = int(read_hex_lines(os.path.join(folder, "status.hex"))[0], 16)
    if status != expected_status:
        errors.append("status %08X, file %08X" % (status, expected_status))
    with open(os.path.join(folder, "requests.txt")) as handle:
        if handle.read().split("\n")[:-1] != format_requests(mesh, boxes):
            errors.append("requests.txt differs")
    return len(beats), status, errors


def main():
    parser = argparse.ArgumentParser(description="Rerun the model on case folders.")
    parser.add_argument("cases", nargs="+", help="case folders, such as tests/cases/small")
    args = parser.parse_args()

    failed = False
    for folder in args.cases:
        count, status, errors = check_case(folder)
        print("%-24s %6d beats  status %08X  %s"
              % (folder, count, status, "; ".join(errors) or "match"))
        failed |= bool(errors)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
