# Convolutional time deinterleaver

BRANCHES = 52


def branch_length(branch, depth):
    return (BRANCHES - 1 - branch) * depth


def branch_base(branch, depth):
    return depth * (51 * branch - branch * (branch - 1) // 2)


class Deinterleaver:
    """Commutator and branch pointers, reading and writing a cell store.

    The store is any mapping from address to value. Symbols that arrive
    before the first frame mark after a reset make no access.
    """

    def __init__(self, depth, memory):
        self.depth = depth
        self.memory = memory
        self.reset()

    def reset(self):
        self.pointers = [0] * BRANCHES
        self.branch = 0
        self.locked = False

    def visit(self, mark):
        """Return the branch and address of this input, or None if it is discarded."""
        if mark:
            self.branch = 0
            self.locked = True
        if not self.locked:
            return None
        branch = self.branch
        self.branch = (branch + 1) % BRANCHES
        if branch == BRANCHES - 1:
            return branch, None
        address = branch_base(branch, self.depth) + self.pointers[branch]
        self.pointers[branch] = (self.pointers[branch] + 1) % branch_length(branch, self.depth)
        return branch, address

    def step(self, value, mark):
        """Return the output value, or None if the input is discarded."""
        place = self.visit(mark)
        if place is None:
            return None
        _, address = place
        if address is None:
            return value
        output = self.memory.get(address, 0)
        self.memory[address] = value
        return output
