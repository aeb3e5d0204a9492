# ============================================================================
# pngwrite.py
# Minimal 8-bit grayscale PNG writer
# ============================================================================
import struct
import zlib

import numpy as np


def _chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_gray(path, image):
    image = np.asarray(image, dtype=np.uint8)
    height, width = image.shape
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), image])
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(_chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)))
        out.write(_chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(_chunk(b"IEND", b""))


def envelope_image(pixels, dynamic_db=60.0, line_repeat=3, height=560):
    # pixels (lines, depth) complex; depth runs down the image
    magnitude = np.abs(pixels).T
    peak = magnitude.max()
    db = 20 * np.log10(np.maximum(magnitude, peak * 1e-9) / peak) if peak > 0 else np.full(magnitude.shape, -dynamic_db)
    gray = np.clip((db + dynamic_db) / dynamic_db, 0, 1) * 255
    rows = np.linspace(0, gray.shape[0] - 1, height).round().astype(int)
    return np.repeat(gray[rows], line_repeat, axis=1).round().astype(np.uint8)
