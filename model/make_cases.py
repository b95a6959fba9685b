#!/usr/bin/env python3
import json
import os
import sys

import numpy as np

import baitfish_model
import channel
import phy
import transmitter

LEAD = 40
TAIL = 16
TRACK_SHIFT = 3

# Per MCS: SNR in dB and PSDU octets of the low-SNR case, for a few byte errors per frame
LOW_SNR_DB = [4.0, 7.0, 10.0, 14.0]
LOW_SNR_OCTETS = [18, 30, 36, 48]

# Per channel: SNR in dB of the field-start case, low enough that many PSDU bytes carry errors
FIELD_STARTS_SNR_DB = [1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 2.0, 2.0]


# CASE DEFINITIONS
# Each channel entry: link parameters and a list of frames. A frame's "gap" is the number of
# samples between the end of the previous frame (or the lead-in) and its LTF prefix; "keep" cuts
# the frame after that many samples, so the next frame's smp_sof arrives in mid-frame.
def frame(mcs, length, scrambler=0, gap=0, keep=None, corrupt_check=False, header_rate=None):
    return {
        "mcs": mcs,
        "length": length,
        "scrambler": scrambler,
        "gap": gap,
        "keep": keep,
        "corrupt_check": corrupt_check,
        "header_rate": header_rate,
    }


def link(snr_db=35.0, doppler_hz=0.0, multipath=True, fade=None):
    return {"snr_db": snr_db, "doppler_hz": doppler_hz, "multipath": multipath, "fade": fade}


def block_start(blocks):
    return blocks * phy.BLOCK


CASE_LIST = [
    {
        "name": "workload",
        "description": "all eight channels at MCS3, starts staggered by 20 samples across one symbol "
        "period, six PSDU symbols each, mild fading and high SNR",
        "seed": 11,
        "channels": [
            (number, link(snr_db=32.0, doppler_hz=10.0), [frame(3, 70, number % 4, gap=20 * number)])
            for number in range(8)
        ],
    },
    {
        "name": "mcs_each",
        "description": "one short frame per MCS on channels 1, 3, 4 and 6, scrambler seeds 0 to 3",
        "seed": 12,
        "channels": [
            (1, link(snr_db=35.0, doppler_hz=20.0), [frame(0, 20, scrambler=0)]),
            (3, link(snr_db=35.0, doppler_hz=20.0), [frame(1, 28, scrambler=1, gap=37)]),
            (4, link(snr_db=35.0, doppler_hz=20.0), [frame(2, 36, scrambler=2, gap=81)]),
            (6, link(snr_db=35.0, doppler_hz=20.0), [frame(3, 40, scrambler=3, gap=150)]),
        ],
    },
    {
        "name": "header_error",
        "description": "channel 2: a frame with a corrupted HCS, then a good frame; channel 5: a "
        "frame whose PHR rate field is 5 (not an option 1 MCS) with a correct HCS",
        "seed": 13,
        "channels": [
            (2, link(snr_db=35.0), [frame(2, 20, corrupt_check=True), frame(1, 12, scrambler=3, gap=50)]),
            (5, link(snr_db=35.0), [frame(3, 20, header_rate=5, gap=10)]),
        ],
    },
    {
        "name": "pad_bits",
        "description": "two frames per MCS whose last symbol holds few or many PSDU steps, so pad "
        "bits follow the tail by 2 bits or by most of a symbol",
        "seed": 14,
        "channels": [
            (0, link(), [frame(0, 1, scrambler=1)]),
            (1, link(), [frame(0, 2, scrambler=2, gap=10)]),
            (2, link(), [frame(1, 3, scrambler=3, gap=20)]),
            (3, link(), [frame(1, 2, scrambler=0, gap=30)]),
            (4, link(), [frame(2, 6, scrambler=1, gap=40)]),
            (5, link(), [frame(2, 5, scrambler=2, gap=50)]),
            (6, link(), [frame(3, 12, scrambler=3, gap=60)]),
            (7, link(), [frame(3, 11, scrambler=0, gap=70)]),
        ],
    },
    {
        "name": "deep_fade",
        "description": "MCS3 frame of 200 octets through a 12 dB flat fade in mid-frame (two-symbol "
        "ramps, eight symbols down) at 15 dB SNR; decodes with the power-derived shift and fails "
        "with the shift forced to 0 or frozen at its first-estimate value",
        "seed": 15,
        "channels": [
            (0, link(snr_db=15.0, multipath=False, fade=[LEAD + block_start(8), 320, 1280, 12.0]), [frame(3, 200)])
        ],
    },
    {
        "name": "low_snr",
        "description": "one frame per channel at every MCS through 100 Hz Doppler and a 16 dB fade "
        "after the PHR, so the PSDU decodes with byte errors; the records are the model's bit-exact "
        "output, and even channels run ahead of odd ones so that consecutive jobs share a quad",
        "seed": 17,
        "exact": True,
        "channels": [
            (number, link(snr_db=LOW_SNR_DB[mcs], doppler_hz=100.0, fade=[LEAD + gap + block_start(6), 320, 960, 16.0]),
             [frame(mcs, LOW_SNR_OCTETS[mcs], scrambler=number % 4, gap=gap)])
            for number, mcs, gap in [(0, 3, 0), (2, 2, 5), (4, 1, 10), (6, 0, 15),
                                     (1, 0, 80), (3, 1, 85), (5, 2, 90), (7, 3, 95)]
        ],
    },
    {
        "name": "early_start",
        "description": "smp_sof in mid-frame: channel 0 cut after 4 PSDU symbols (bytes already "
        "released), channel 1 cut in the PHR, channel 2 cut after the PHR before any byte; each "
        "followed at once by a good frame",
        "seed": 16,
        "channels": [
            (0, link(), [frame(1, 60, keep=block_start(9) + 70), frame(3, 30, scrambler=1)]),
            (1, link(), [frame(2, 40, gap=30, keep=block_start(3) + 100), frame(0, 10, scrambler=2)]),
            (2, link(), [frame(3, 50, gap=60, keep=block_start(5) + 20), frame(2, 24, scrambler=3)]),
        ],
    },
    {
        "name": "field_starts",
        "description": "four MCS3 frames per channel at 1.5 to 4 dB SNR, PSDUs of one and four "
        "symbols in turn; the first trellis steps of every PSDU are ambiguous and follow another "
        "channel's steps, whose metrics have often wrapped; the PHRs decode and the PSDUs carry byte "
        "errors",
        "seed": 18,
        "exact": True,
        "channels": [
            (number, link(snr_db=FIELD_STARTS_SNR_DB[number], doppler_hz=50.0),
             [frame(3, (40 if (index + number) % 2 else 10) + (index + number) % 5, scrambler=(index + number) % 4,
                    gap=170 if index else 20 * number)
              for index in range(4)])
            for number in range(8)
        ],
    },
    {
        "name": "reception_off",
        "description": "an MCS3 frame of 120 octets (eleven PSDU symbols) that reception off stops and an "
        "overrun kills in mid-frame, and a 20-octet MCS3 frame that follows on another channel",
        "seed": 19,
        "channels": [
            (0, link(), [frame(3, 120, scrambler=2)]),
            (1, link(), [frame(3, 20, scrambler=1)]),
        ],
    },
]


# GENERATION
def build_channel(rng, link_spec, frame_specs):
    pieces = [np.zeros(LEAD, dtype=complex)]
    position = LEAD
    frames = []
    for spec in frame_specs:
        psdu = rng.integers(0, 256, spec["length"]).astype(np.uint8).tobytes()
        baseband = transmitter.Frame(psdu, spec["mcs"], spec["scrambler"], spec["corrupt_check"], spec["header_rate"])
        samples = baseband.samples[: spec["keep"]]
        pieces.append(np.zeros(spec["gap"], dtype=complex))
        position += spec["gap"]
        frames.append(dict(spec, start=position, psdu=psdu, kept=len(samples)))
        pieces.append(samples)
        position += len(samples)
    pieces.append(np.zeros(TAIL, dtype=complex))

    radio = channel.Channel(
        rng,
        snr_db=link_spec["snr_db"],
        doppler_hz=link_spec["doppler_hz"],
        multipath=link_spec["multipath"],
        fade=link_spec["fade"],
    )
    real, imaginary = transmitter.quantize(radio.apply(np.concatenate(pieces)))
    return real, imaginary, frames


def released_octets(spec):
    # Octets out before a cut: the last release at a multiple of 32 steps frees all but 48 steps
    psdu_blocks = spec["kept"] // phy.BLOCK - 2 - phy.PHR_SYMBOLS
    steps = psdu_blocks * phy.MCS_TABLE[spec["mcs"]].data_bits
    last_release = steps // 32 * 32
    return (last_release - 48) // 8 if last_release >= 96 else 0


def truth(number, spec):
    header_bad = spec["corrupt_check"] or (spec["header_rate"] or 0) > 3
    complete = spec["kept"] == transmitter.Frame.sample_count(spec["mcs"], spec["length"])
    if header_bad:
        return [(number, 0, 1, 1, 1)]
    if complete:
        last = spec["length"] - 1
        return [(number, octet, int(index == 0), int(index == last), 0) for index, octet in enumerate(spec["psdu"])]
    if spec["kept"] < phy.BLOCK * (2 + phy.PHR_SYMBOLS):
        return []
    released = released_octets(spec)
    octets = [(number, octet, int(index == 0), 0, 0) for index, octet in enumerate(spec["psdu"][:released])]
    return octets + [(number, 0, 0, 1, 1)]


def frame_entry(spec):
    return {
        "start": spec["start"],
        "mcs": spec["mcs"],
        "length": spec["length"],
        "scrambler": spec["scrambler"],
        "header_rate": spec["mcs"] if spec["header_rate"] is None else spec["header_rate"],
        "corrupt_check": spec["corrupt_check"],
        "kept_samples": spec["kept"],
        "blocks": transmitter.Frame.block_count(spec["mcs"], spec["length"]),
    }


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    index = []
    for case in CASE_LIST:
        rng = np.random.default_rng(case["seed"])
        records = []
        channels = []
        for number, link_spec, frame_specs in case["channels"]:
            real, imaginary, frames = build_channel(rng, link_spec, frame_specs)
            samples_name = "%s_ch%d.hex" % (case["name"], number)
            baitfish_model.write_stream(os.path.join(directory, samples_name), real, imaginary)
            channels.append(dict(link_spec, channel=number, samples=samples_name, sample_count=len(real)))
            channels[-1]["frames"] = [frame_entry(spec) for spec in frames]

            # The model's output must equal what follows from the transmitted frames. A case decoded
            # with errors keeps the records of the transmitted frames and differs only in data.
            decoded = baitfish_model.decode_case({"track_shift": TRACK_SHIFT, "channels": channels[-1:]}, directory)
            wanted = [record for spec in frames for record in truth(number, spec)]
            if case.get("exact"):
                assert [record[2:] for record in decoded] == [record[2:] for record in wanted], (
                    "%s channel %d: model records differ in framing from the frames" % (case["name"], number))
                errors = sum(got[1] != sent[1] for got, sent in zip(decoded, wanted))
                assert errors > 0, "%s channel %d: decodes without errors" % (case["name"], number)
                channels[-1]["byte_errors"] = errors
            else:
                assert decoded == wanted, "%s channel %d: model output differs from the frames" % (case["name"], number)
            records.extend(decoded)

        entry = {
            "name": case["name"],
            "description": case["description"],
            "seed": case["seed"],
            "track_shift": TRACK_SHIFT,
            "expected": "%s.exp" % case["name"],
            "channels": channels,
        }
        baitfish_model.write_records(os.path.join(directory, entry["expected"]), records)

        if case["name"] == "deep_fade":
            for override, label in ((0, "shift0"), ("frozen", "shift_frozen")):
                forced = baitfish_model.decode_case(entry, directory, shift_override=override)
                forced_name = "%s_%s.exp" % (case["name"], label)
                baitfish_model.write_records(os.path.join(directory, forced_name), forced)
                mismatches = len(baitfish_model.compare(records, forced))
                assert mismatches > 0, "deep_fade decodes even with the shift override %s" % override
                entry["model_%s" % label] = {"records": forced_name, "mismatches": mismatches}
        index.append(entry)

    description = {
        "sample_format": "one sample a line, I and Q as 3-digit hex of the 12-bit two's complement value",
        "frame_start": "start is the line index (from 0) of the sample whose I word carries smp_sof",
        "record_format": "channel, data (hex), start, end, error; compare in order per channel",
        "cases": index,
    }
    with open(os.path.join(directory, "cases.json"), "w") as stream:
        json.dump(description, stream, indent=1)
        stream.write("\n")


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else baitfish_model.CASES)
