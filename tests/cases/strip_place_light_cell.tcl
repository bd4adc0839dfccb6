# Exercise 3 of PlaceRow with the heavy cell at weight 1, so the pair lands at 9 and 13 as in exercise 2.
dict set placerow_cases exercise_3 cells {{10 4 1} {12 4 1}}
