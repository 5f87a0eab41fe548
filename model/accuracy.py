import argparse
import pathlib

import numpy as np

import bdu_model
import tables

REPORT = pathlib.Path(__file__).resolve().parent.parent / "runs" / "model_accuracy.txt"
RAYS_PER_TILE = 5000
WATER_RANGE_MM = 250.0
BONE_RANGE_MM = 40.0
AIR_PHOTONS = 1.0e5                    # counts per bin and reading with no object
SEED = 2024


# PHYSICAL RAYS

def draw_thickness(rng, count):
    water = rng.uniform(0.0, WATER_RANGE_MM, count) / tables.WATER_MM
    bone = rng.uniform(0.0, BONE_RANGE_MM, count) / tables.BONE_MM
    return water, bone


def measure(tile, water, bone, rng, photons):
    """Quantized bins for true thicknesses, with Poisson noise when photons is given."""
    bins = tile.forward(water, bone)
    if photons:
        log_count = (bins - tile.offset) / (tile.gain * tables.BIN_PER_NEPER)
        counts = rng.poisson(photons * np.exp(-log_count))
        # Keep half a count for an empty reading so that its log count stays finite.
        log_count = -np.log(np.maximum(counts, 0.5) / photons)
        bins = tile.gain * tables.BIN_PER_NEPER * log_count + tile.offset
    return np.clip(np.rint(bins), 0, bdu_model.BIN_MASK).astype(np.int64)


def run_model(bins, itab, nodes):
    """Start, stage 1 and stage 2 thicknesses and the range flags for 1 and 2 stages."""
    estimates = np.zeros((len(bins), 3, 2), dtype=np.int64)
    flags = np.zeros((len(bins), 2), dtype=bool)
    for ray_number, (b0, b1, b2) in enumerate(bins.tolist()):
        ray = bdu_model.make_ray(b0, b1, b2)
        trace, _, range_flag = bdu_model.lane_trace(ray, itab, nodes, stages=2)
        estimates[ray_number] = trace
        _, _, _, flags[ray_number, 0] = bdu_model.unpack_result(bdu_model.unit_result(ray, itab, nodes, 1))
        flags[ray_number, 1] = range_flag or min(trace[-1]) < 0
    return estimates, flags


# STATISTICS

def error_rows(label, error):
    rows = []
    for component, name in ((0, "water"), (1, "bone")):
        values = error[:, component]
        rows.append((label, name, values.mean(), np.sqrt((values ** 2).mean()), np.abs(values).max()))
    return rows


def format_table(header, rows, formats):
    cells = [header] + [[fmt.format(value) for fmt, value in zip(formats, row)] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(cell.rjust(width) if column else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def evaluate(built, rng, photons, count):
    per_tile = []
    for entry in built:
        tile = entry["tile"]
        water, bone = draw_thickness(rng, count)
        bins = measure(tile, water, bone, rng, photons)
        ref_water, ref_bone = tile.solve(bins, water, bone)
        reference = np.stack([ref_water, ref_bone], -1)
        estimates, flags = run_model(bins, entry["itab"], entry["jacobian"])
        per_tile.append((bins, reference, estimates, flags))
    bins = np.concatenate([item[0] for item in per_tile])
    reference = np.concatenate([item[1] for item in per_tile])
    estimates = np.concatenate([item[2] for item in per_tile])
    flags = np.concatenate([item[3] for item in per_tile])
    return per_tile, bins, reference, estimates, flags


def section(title, built, rng, photons, count):
    _, _, reference, estimates, flags = evaluate(built, rng, photons, count)
    lines = [title, ""]
    rows = []
    for index, label in enumerate(("start estimate", "1 stage", "2 stages")):
        rows += error_rows(label, estimates[:, index] - reference)
    lines += format_table(["result", "thickness", "mean", "rms", "max abs"], rows,
                          ["{}", "{}", "{:.2f}", "{:.2f}", "{:.0f}"])

    changed = np.any(estimates[:, 1] != estimates[:, 2], axis=1)
    lines += ["", f"The second stage changes {changed.sum()} of {len(changed)} rays "
                  f"({100.0 * changed.mean():.1f}%)."]
    if changed.any():
        rows = []
        for index, label in ((1, "1 stage"), (2, "2 stages")):
            rows += error_rows(label, estimates[changed, index] - reference[changed])
        lines += ["On those rays:", ""]
        lines += format_table(["result", "thickness", "mean", "rms", "max abs"], rows,
                              ["{}", "{}", "{:.2f}", "{:.2f}", "{:.0f}"])
    lines += ["", f"Range flag set on {flags[:, 0].sum()} rays with 1 stage and "
                  f"{flags[:, 1].sum()} rays with 2 stages.", ""]
    return lines


def cross_tile(built, rng, count):
    """Rays of each tile computed with the next tile's tables."""
    rows = []
    for index, entry in enumerate(built):
        other = built[(index + 1) % len(built)]
        tile = entry["tile"]
        water, bone = draw_thickness(rng, count)
        bins = measure(tile, water, bone, rng, None)
        ref_water, ref_bone = tile.solve(bins, water, bone)
        reference = np.stack([ref_water, ref_bone], -1)
        own, _ = run_model(bins, entry["itab"], entry["jacobian"])
        wrong, _ = run_model(bins, other["itab"], other["jacobian"])
        own_error = np.abs(own[:, 2] - reference).mean(axis=0)
        wrong_error = np.abs(wrong[:, 2] - reference).mean(axis=0)
        rows.append((f"{index} with {(index + 1) % len(built)}", own_error[0], wrong_error[0],
                     own_error[1], wrong_error[1]))
    return format_table(["tile, tables", "water own", "water other", "bone own", "bone other"], rows,
                        ["{}", "{:.2f}", "{:.1f}", "{:.2f}", "{:.1f}"])


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rays", type=int, default=RAYS_PER_TILE, help="physical rays per tile and case")
    parser.add_argument("--output", type=pathlib.Path, default=REPORT)
    args = parser.parse_args()

    built = [tables.build_tile(index) for index in range(tables.TILES)]
    rng = np.random.default_rng(SEED)

    command = "python3 model/accuracy.py" + ("" if args.rays == RAYS_PER_TILE else f" --rays {args.rays}")
    lines = [f"Generated by {command}, do not edit.", ""]
    lines += [
        f"Units: bin LSB 2^-10 neper, water LSB {tables.WATER_MM} mm, bone LSB {tables.BONE_MM} mm.",
        f"Rays: {args.rays} per tile and case, water uniform in 0 to {WATER_RANGE_MM:.0f} mm, "
        f"bone uniform in 0 to {BONE_RANGE_MM:.0f} mm.",
        "Errors are model minus the floating-point least-squares solution of the same tile's "
        "forward model for the same quantized bins, in thickness LSB.",
        "",
    ]

    rows = []
    for index, entry in enumerate(built):
        rows.append((index, entry["itab_saturated"], entry["forward_clipped"], entry["gains_clipped"],
                     entry["largest_gain"]))
    lines += ["Tables", ""]
    lines += format_table(["tile", "itab values saturated (of 4096)", "f clipped (of 768)",
                           "gains clipped (of 1536)", "largest |gain|"],
                          rows, ["{}", "{}", "{}", "{}", "{}"])
    lines += [""]

    lines += section("Noiseless bins (quantization only)", built, rng, None, args.rays)
    lines += section(f"Poisson noise, {AIR_PHOTONS:.0f} counts per bin in air", built, rng, AIR_PHOTONS,
                     args.rays)
    cross_rays = max(args.rays // 5, 1)
    lines += [f"Mean absolute error with the own and the next tile's tables, 2 stages, noiseless, "
              f"{cross_rays} rays per tile", ""]
    lines += cross_tile(built, rng, cross_rays)

    text = "\n".join(lines) + "\n"
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
