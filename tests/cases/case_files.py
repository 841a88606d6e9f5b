"""Writes generated case files beside the generators in tests/cases."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))


def write_cases(files):
    for name, text in files.items():
        with open(os.path.join(HERE, name), "w") as channel:
            channel.write(text)
    print(f"wrote {len(files)} cases to {HERE}")
