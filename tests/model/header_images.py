#!/usr/bin/env python3
"""Hold the model's command header rule to the flag mask's single-bit claim: no well-formed
header of another opcode with one bit flipped is a well-formed FLAG_MASK, and no FLAG_MASK
with one bit flipped is any well-formed header."""

import argparse
import importlib.util
import pathlib
import random
import sys

OPCODE_SHIFT = 28
PARTITION_SHIFT = 25
PARTITION_FIELDS = 8
WORD_BITS = 32

# total that the design review gives for release 1.2's change
HEADER_TOTALS = {(1, 2): 466168}

SAMPLES = 4_000_000
SEED = 1
SHOWN = 8


def load_model(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"FAIL no model at {path}")
    sys.path.insert(0, str(path.parent))
    spec = importlib.util.spec_from_file_location("dtl_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def parse_release(text):
    major, minor = text.split(".")
    return int(major), int(minor)


def field_values(bits):
    value = bits
    while True:
        yield value
        if value == 0:
            return
        value = (value - 1) & bits


def opcode_names(model):
    return {value: name[3:] for name, value in vars(model).items()
            if name.startswith("OP_") and isinstance(value, int)}


# Candidates are every partition field and every value of the bits that the model's
# USED_BITS gives each opcode. The model's header_ok then picks the well-formed ones, so
# the rule itself is read from the model only.
def enumerate_headers(model, release):
    header_ok = model.header_ok
    headers = {}
    for opcode, bits in sorted(model.USED_BITS.items()):
        found = []
        for partition in range(PARTITION_FIELDS):
            base = opcode << OPCODE_SHIFT | partition << PARTITION_SHIFT
            for value in field_values(bits):
                word = base | value
                if header_ok(word, release):
                    found.append(word)
        headers[opcode] = found
    return headers


def flipped_images(model, release, headers, known):
    header_ok = model.header_ok
    mask_opcode = model.OP_FLAG_MASK
    to_masks = []
    from_masks = []
    unknown = []
    for opcode, words in headers.items():
        for word in words:
            for bit in range(WORD_BITS):
                image = word ^ (1 << bit)
                if not header_ok(image, release):
                    continue
                if image not in known:
                    unknown.append((word, bit, image))
                if opcode == mask_opcode:
                    from_masks.append((word, bit, image))
                elif image >> OPCODE_SHIFT == mask_opcode:
                    to_masks.append((word, bit, image))
    from_masks.sort(key=lambda found: found[2] >> OPCODE_SHIFT == mask_opcode)
    return to_masks, from_masks, unknown


# A word that header_ok accepts outside the candidates would escape the enumeration, so
# random words and every image are looked up among the enumerated headers.
def sample_words(model, release, known):
    header_ok = model.header_ok
    draw = random.Random(SEED).getrandbits
    accepted = 0
    unknown = []
    for _ in range(SAMPLES):
        word = draw(WORD_BITS)
        if header_ok(word, release):
            accepted += 1
            if word not in known:
                unknown.append(word)
    return accepted, unknown


def opcode_name(names, word):
    opcode = word >> OPCODE_SHIFT
    return names.get(opcode, f"opcode {opcode}")


def show(images, names):
    for word, bit, image in images[:SHOWN]:
        print(f"  0x{word:08X} {opcode_name(names, word):<10} bit {bit:2}  0x{image:08X} {opcode_name(names, image)}")
    if len(images) > SHOWN:
        print(f"  and {len(images) - SHOWN:,} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="dtl_model.py of a patched source copy")
    parser.add_argument("--release", required=True, type=parse_release, help="such as 1.2")
    args = parser.parse_args()

    model = load_model(args.model)
    release = args.release
    names = opcode_names(model)
    failures = []
    print(f"header rule of release {release[0]}.{release[1]} from {args.model}")

    headers = enumerate_headers(model, release)
    known = set()
    for words in headers.values():
        known.update(words)
    print(f"{'opcode':<8}{'name':<12}{'well-formed headers':>20}")
    for opcode, words in headers.items():
        name = names.get(opcode, "")
        print(f"{opcode:<8}{name:<12}{len(words):>20,}")
        if not words:
            failures.append(f"opcode {opcode} {name} has no well-formed header")
    print(f"{'':<8}{'total':<12}{len(known):>20,}")
    expected = HEADER_TOTALS.get(release)
    if expected is not None and len(known) != expected:
        failures.append(f"{len(known):,} well-formed headers, where the design review counts {expected:,}")

    accepted, unsampled = sample_words(model, release, known)
    print(f"{SAMPLES:,} random words (seed {SEED}): {accepted:,} well-formed, "
          f"{accepted - len(unsampled):,} of them enumerated")
    if unsampled:
        failures.append(f"{len(unsampled):,} sampled words are well-formed but not enumerated")
        for word in unsampled[:SHOWN]:
            print(f"  0x{word:08X}")

    to_masks, from_masks, unknown = flipped_images(model, release, headers, known)
    print(f"{len(known) * WORD_BITS:,} single-bit images checked")
    if unknown:
        failures.append(f"{len(unknown):,} images are well-formed but not enumerated")
        print("images that are well-formed but not enumerated (header, bit, image):")
        show(unknown, names)
    if to_masks:
        failures.append(f"{len(to_masks):,} images of other headers are well-formed masks")
        print("images of other headers that are well-formed masks (header, bit, image):")
        show(to_masks, names)
    if from_masks:
        other = sum(image >> OPCODE_SHIFT != model.OP_FLAG_MASK for _, _, image in from_masks)
        failures.append(f"{len(from_masks):,} images of masks are well-formed headers "
                        f"({other:,} of another opcode)")
        print("images of masks that are well-formed headers (mask, bit, image):")
        show(from_masks, names)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS no single-bit image of a well-formed header is a well-formed mask, "
          "and none of a mask is a well-formed header")


if __name__ == "__main__":
    main()
