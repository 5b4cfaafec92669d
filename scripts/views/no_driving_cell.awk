# Constraints without set_driving_cell

# Join continued lines first, so that a command split over lines goes as a whole
{
  while (/\\$/) {
    sub(/\\$/, " ")
    if ((getline more) <= 0) {
      break
    }
    $0 = $0 more
  }
}

!/^[ \t]*set_driving_cell([ \t]|$)/
