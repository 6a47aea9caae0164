"""Rows of signoff/pending for the project's own checks, whose keys have no colon."""

import fnmatch


class Pending:
    def __init__(self, path, prefix):
        self.path, self.prefix = path, prefix
        self.rows, self.missed = {}, set()
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split(None, 1)
                if not words:
                    continue
                if len(words) < 2:
                    raise ValueError(f"{path} line {number}: row {words[0]} gives no reason")
                self.rows[words[0]] = words[1].strip()

    def listed(self, key, tool_row=None):
        """Row that holds a miss open: the project's own under key, else the given tool row."""
        self.missed.add(key)
        return key if key in self.rows else tool_row

    def tool_row(self, name, check):
        """Sign-off's row (NAME:CHECK or NAME:CHECK:ITEM) for one check of the run called name."""
        for key in self.rows:
            parts = key.split(":")
            if len(parts) < 2 or parts[1] != check:
                continue
            if fnmatch.fnmatchcase(name, parts[0]) or name.startswith(parts[0] + "-"):
                return key
        return None

    def stale(self):
        """The project's rows of this check under which nothing missed."""
        return sorted(key for key in self.rows
                      if ":" not in key and key.startswith(self.prefix) and key not in self.missed)
