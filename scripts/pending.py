import pathlib

PENDING = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "pending"


def update(key, reason):
    """Write the row of key with reason, or remove it when reason is None."""
    lines = PENDING.read_text().splitlines() if PENDING.exists() else []
    kept = [line for line in lines if line.split(maxsplit=1)[:1] != [key]]
    if reason is not None:
        kept.append(f"{key:<28}{reason}")
    if kept:
        PENDING.write_text("\n".join(kept) + "\n")
    elif PENDING.exists():
        PENDING.unlink()
