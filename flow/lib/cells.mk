# ----------------------------------------------------------------------------
# cells.mk
# Filler cells of both levels
# ----------------------------------------------------------------------------

# Fillers only, since the decap cells are placed before routing. The wide
# fillers carry more Activ (37% of sg13g2_fill_8's area against 29% of
# sg13g2_fill_2's), and the platform's list leaves them out, so run 17b's
# partition fell short of the global Activ density (AFil.g, 33.67% of 35%).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
