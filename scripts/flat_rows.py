"""Rows of the flat timing check's tables, read strictly."""


def read_rows(paths, columns, parse, allow_empty=False):
    """Each row that reads, with what parse made of it, and a message for each line that does not."""
    rows = []
    failures = []
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            failures.append(f"cannot read {path}: {error.strerror}")
            continue
        if not lines or lines[0].split("\t") != columns:
            failures.append(f"{path} does not start with the columns {' '.join(columns)}")
            continue
        if len(lines) == 1 and not allow_empty:
            failures.append(f"{path} holds no arrivals")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            try:
                if len(fields) != len(columns) or "" in fields:
                    raise ValueError
                row = dict(zip(columns, fields))
                value = parse(row)
            except (ValueError, ZeroDivisionError):
                failures.append(f"cannot read line {number} of {path}")
                continue
            rows.append((row, value))
    return rows, failures
