UNIQUE_WORD_BITS = 0xE414E4EB1BEBE4EB


def unique_word():
    return [-1 if (UNIQUE_WORD_BITS >> index) & 1 else 1 for index in range(64)]
