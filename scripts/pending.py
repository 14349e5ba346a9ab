import fcntl
import os
import pathlib

PENDING = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "pending"


def update(key, reason, path=PENDING):
    """Write the row of key with reason, or remove it when reason is None.

    Levels signed off side by side share the list, so each update holds a
    lock on its folder and replaces the file whole."""
    path = pathlib.Path(path)
    folder = os.open(path.parent, os.O_RDONLY)
    try:
        fcntl.flock(folder, fcntl.LOCK_EX)
        lines = path.read_text().splitlines() if path.exists() else []
        kept = [line for line in lines if line.split(maxsplit=1)[:1] != [key]]
        if reason is not None:
            kept.append(f"{key:<28}{reason}")
        if kept == lines:
            return
        if kept:
            fresh = path.with_name(path.name + ".new")
            fresh.write_text("\n".join(kept) + "\n")
            os.replace(fresh, path)
        elif path.exists():
            path.unlink()
    finally:
        os.close(folder)
