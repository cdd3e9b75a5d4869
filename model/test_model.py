# =============================================================================
# test_model.py: directed checks of the reference model
# =============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases
import warp_model as model

S = 1 << 18


def pack(y, u, v):
    return (y << 20) | (u << 10) | v


def identity_registers(width=1, height=1):
    writes = [(model.REG_FRAME, width | height << 16),
              (model.REG_MESH_BASE, 0x1000),
              (model.REG_MESH_STRIDE, 0x40)]
    for camera in range(4):
        writes += [(model.reg_cam_base(camera), 0x10000 * (camera + 1)),
                   (model.reg_cam_stride(camera), 256),
                   (model.reg_cam_size(camera), 64 | 48 << 16)]
        h = [S, 0, 0, 0, S, 0, 0, 0, S]
        writes += [(model.reg_cam_h(camera, k), h[k] & model.MASK32) for k in range(9)]
    return model.apply_writes(writes)


class Transform(unittest.TestCase):

    def test_identity(self):
        h = [S, 0, 0, 0, S, 0, 0, 0, S]
        self.assertEqual(model.camera_position(h, 1234, 567), (1234, 567, False))
        self.assertEqual(model.camera_position(h, 32767, 0), (32767, 0, False))

    def test_translation(self):
        h = [S, 0, 10 * S, 0, S, -3 * S, 0, 0, S]
        self.assertEqual(model.camera_position(h, 800, 400), (960, 352, False))

    def test_known_divide(self):
        # Z = 3: k = -15, Zn = 98304, R = 87381, 16 * 100 / 3 = 533.3
        self.assertEqual(model.reciprocal(98304), 87381)
        self.assertEqual(model.project(100, 3), 533)

        # Z = 300000: k = 2, Zn = 75000, R = 114532, 16 * 5e6 / 3e5 = 266.7
        self.assertEqual(model.reciprocal(75000), 114532)
        self.assertEqual(model.project(5000000, 300000), 267)
        self.assertEqual(model.project(-5000000, 300000), -267)

    def test_invalid_and_saturated(self):
        h = [S, 0, 0, 0, S, 0, -1, 0, 100]
        self.assertEqual(model.camera_position(h, 1600, 0), (0, 0, True))
        self.assertEqual(model.camera_position(h, 1601, 0), (0, 0, True))
        self.assertEqual(model.camera_position(h, 1599, 0), (0xFFFF, 0, True))
        identity = [S, 0, 0, 0, S, 0, 0, 0, S]
        self.assertEqual(model.camera_position(identity, 16, -16), (16, 0, True))

    def test_divide_accuracy(self):
        rng = random.Random(5)
        for _ in range(20000):
            z = rng.randint(1, 1 << 50)
            numerator = rng.randint(0, 4095 * z // 16)
            self.assertLessEqual(abs(16 * model.project(numerator, z) - 256 * numerator / z),
                                 16.0)


class Mesh(unittest.TestCase):

    def test_weight_above_256(self):
        for field, weight in ((0, 0), (128, 128), (256, 256), (257, 256), (511, 256)):
            vertex = model.Vertex(0, field << 4 | 0x5)
            self.assertEqual(vertex.weight, weight)
            self.assertEqual(vertex.camera, [1, 1])

    def test_shadow_saturation(self):
        registers = identity_registers()
        registers[model.REG_FRAME] = 0
        registers[model.reg_cam_size(2)] = 0
        shadow = model.Shadow(registers)
        self.assertEqual((shadow.width, shadow.height), (1, 1))
        self.assertEqual((shadow.cameras[2].width, shadow.cameras[2].height), (20, 20))
        registers[model.REG_FRAME] = 0x7F | 0x3F << 16
        shadow = model.Shadow(registers)
        self.assertEqual((shadow.width, shadow.height), (80, 48))


class Interpolation(unittest.TestCase):

    def test_linear(self):
        result = model.interpolate(0, 256, 0, 256)
        self.assertEqual(result[7], [16 * i for i in range(16)])

    def test_nineteen(self):
        self.assertEqual(model.footprint(16 * 119, 100), (18, 16, False))
        self.assertEqual(model.footprint(16 * 119 + 1, 100), (18, 16, True))
        self.assertEqual(model.footprint(16 * 118 + 15, 100), (18, 15, False))
        self.assertEqual(model.footprint(16 * 100, 100), (0, 0, False))

    def test_clamp(self):
        # Footprint from x = 101.0 to 119.94 in a box that starts at 100
        x = model.interpolate(1616, 1939, 1616, 1939)
        self.assertEqual((x[0][0], x[0][15]), (1616, 1919))
        self.assertEqual(model.footprint(x[0][0], 100), (1, 0, False))
        self.assertEqual(model.footprint(x[0][15], 100), (18, 16, True))


class FilterBlend(unittest.TestCase):

    def test_filter_corners(self):
        box = [[pack(x, y, 7) for x in range(20)] for y in range(20)]
        self.assertEqual(model.filter_sample(box, 3, 0, 5, 0), box[5][3])
        self.assertEqual(model.filter_sample(box, 3, 16, 5, 16), box[6][4])
        self.assertEqual(model.filter_sample(box, 3, 8, 5, 8), pack(4, 6, 7))

    def test_filter_half(self):
        box = [[pack(0, 0, 0), pack(1023, 0, 0)], [pack(0, 0, 0), pack(1023, 0, 0)]]
        self.assertEqual(model.filter_sample(box, 0, 8, 0, 0), pack(512, 0, 0))

    def test_seam_blend_128(self):
        self.assertEqual(model.blend(pack(1023, 0, 100), pack(0, 1023, 201), 128),
                         pack(512, 512, 151))
        self.assertEqual(model.blend(pack(1, 2, 3), 0, 256), pack(1, 2, 3))
        self.assertEqual(model.blend(0, pack(1, 2, 3), 0), pack(1, 2, 3))


class Frame(unittest.TestCase):

    def test_identity_block(self):
        # One block mapped one to one from camera 0 at (8, 4)
        registers = identity_registers()
        memory = {}
        corners = {(0, 0): (128, 64), (0, 1): (384, 64), (1, 0): (128, 320), (1, 1): (384, 320)}
        for k in range(2):
            for index in range(4):
                u, v = corners.get((k, index), (0, 0))
                address = 0x1000 + 0x40 * k + 16 * index
                memory[address >> 3] = (u & 0xFFFF) | (v & 0xFFFF) << 16 \
                    | (u & 0xFFFF) << 32 | (v & 0xFFFF) << 48
                memory[(address >> 3) + 1] = 256 << 4 | 0x3 << 13

        rng = random.Random(3)
        for y in range(48):
            for x in range(0, 64, 2):
                memory[(0x10000 + 256 * y + 4 * x) >> 3] = rng.getrandbits(64)

        def pixel(x, y):
            beat = memory[(0x10000 + 256 * y + 4 * x) >> 3]
            return (beat >> (32 * (x & 1))) & model.PIXEL_MASK

        beats, status = model.run_frame(registers, memory)
        self.assertEqual(status, 0)
        self.assertEqual(len(beats), 256)
        self.assertEqual(beats[0], pixel(8, 4) | 1 << 32)
        self.assertEqual(beats[17], pixel(9, 5))
        self.assertEqual(beats[255], pixel(23, 19) | 1 << 31 | 1 << 30)

        mesh, boxes = model.fill_requests(registers, memory)
        self.assertEqual(mesh, [(0x1000, 8), (0x1040, 8)])
        self.assertEqual(boxes[0], (0x10000 + 4 * 256 + 4 * 8, 10))
        self.assertEqual(len(boxes), 20)


class DepthCase(unittest.TestCase):

    def test_every_bit_length(self):
        folder = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "tests", "cases", "depth")
        registers = model.apply_writes(model.read_regs(os.path.join(folder, "regs.hex")))
        memory = model.read_mem(os.path.join(folder, "mem.hex"))
        shadow, rows, blocks, vertex_error = model.prepare_frame(registers, memory)
        depths = make_cases.slot_depths(shadow, rows, blocks)

        self.assertFalse(vertex_error)
        self.assertNotIn(0, depths.values())
        self.assertLessEqual(set(range(1, 47)), set(depths.values()))

        # powers of two on both sides of 2^16
        values = []
        for k, j, slot in depths:
            vertex = rows[k][j]
            h = shadow.cameras[vertex.camera[slot]].h
            u, v = vertex.plane[slot]
            values.append(h[6] * u + h[7] * v + 16 * h[8])
        powers = {z.bit_length() for z in values if z & (z - 1) == 0}
        self.assertLessEqual({1, 16, 17, 46}, powers)


if __name__ == "__main__":
    unittest.main()
