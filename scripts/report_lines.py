"""Reading the text reports and tables that the power breakdown joins."""


class ReportError(Exception):
    pass


def read_lines(path):
    """The lines of a report, or a ReportError that names what went wrong."""
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise ReportError(str(error))
