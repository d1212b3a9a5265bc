// Power grid solver
#include <Eigen/Sparse>
#include <Eigen/SparseCholesky>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <vector>

// The input holds three 64-bit counts (nodes, sources, resistors), the source nodes and their
// voltages, both ends and the conductance of each resistor, and the current drawn at each node.
// The output holds the voltage of each node, NaN where no source reaches it.
int main(int argc, char **argv) {
  if (argc != 3) {
    std::fprintf(stderr, "usage: grid_solve INPUT OUTPUT\n");
    return 2;
  }
  std::FILE *in = std::fopen(argv[1], "rb");
  if (!in) {
    std::perror(argv[1]);
    return 2;
  }
  int64_t counts[3];
  if (std::fread(counts, sizeof counts, 1, in) != 1) return 2;
  const int64_t nodes = counts[0], sources = counts[1], resistors = counts[2];
  std::vector<int64_t> source_node(sources), end_a(resistors), end_b(resistors);
  std::vector<double> source_voltage(sources), conductance(resistors), sink(nodes);
  bool complete = std::fread(source_node.data(), 8, sources, in) == (size_t)sources &&
                  std::fread(source_voltage.data(), 8, sources, in) == (size_t)sources &&
                  std::fread(end_a.data(), 8, resistors, in) == (size_t)resistors &&
                  std::fread(end_b.data(), 8, resistors, in) == (size_t)resistors &&
                  std::fread(conductance.data(), 8, resistors, in) == (size_t)resistors &&
                  std::fread(sink.data(), 8, nodes, in) == (size_t)nodes;
  std::fclose(in);
  if (!complete) {
    std::fprintf(stderr, "grid_solve: %s is short\n", argv[1]);
    return 2;
  }

  // Find the nodes that a source reaches
  std::vector<int64_t> first(nodes + 1, 0), neighbour(2 * resistors);
  for (int64_t k = 0; k < resistors; ++k) {
    ++first[end_a[k] + 1];
    ++first[end_b[k] + 1];
  }
  for (int64_t n = 0; n < nodes; ++n) first[n + 1] += first[n];
  std::vector<int64_t> fill(first.begin(), first.end() - 1);
  for (int64_t k = 0; k < resistors; ++k) {
    neighbour[fill[end_a[k]]++] = end_b[k];
    neighbour[fill[end_b[k]]++] = end_a[k];
  }
  std::vector<bool> reached(nodes, false);
  std::vector<int64_t> queue(source_node.begin(), source_node.end());
  for (int64_t n : queue) reached[n] = true;
  for (size_t head = 0; head < queue.size(); ++head)
    for (int64_t k = first[queue[head]]; k < first[queue[head] + 1]; ++k)
      if (!reached[neighbour[k]]) {
        reached[neighbour[k]] = true;
        queue.push_back(neighbour[k]);
      }
  int64_t isolated = 0, stranded = 0;
  for (int64_t n = 0; n < nodes; ++n)
    if (!reached[n]) {
      ++isolated;
      if (sink[n] != 0.0) ++stranded;
    }
  if (stranded) {
    std::fprintf(stderr, "grid_solve: %lld nodes with current have no path to a source\n", (long long)stranded);
    return 1;
  }

  // Number the free nodes
  std::vector<double> voltage(nodes, std::nan(""));
  std::vector<int64_t> index(nodes, -1);
  for (int64_t k = 0; k < sources; ++k) voltage[source_node[k]] = source_voltage[k];
  std::vector<bool> fixed(nodes, false);
  for (int64_t k = 0; k < sources; ++k) fixed[source_node[k]] = true;
  int64_t free_count = 0;
  for (int64_t n = 0; n < nodes; ++n)
    if (reached[n] && !fixed[n]) index[n] = free_count++;

  // Assemble G v = -I, with the sources moved to the right side
  std::vector<Eigen::Triplet<double>> entries;
  entries.reserve(4 * resistors);
  Eigen::VectorXd rhs = Eigen::VectorXd::Zero(free_count);
  for (int64_t n = 0; n < nodes; ++n)
    if (index[n] >= 0) rhs[index[n]] = -sink[n];
  for (int64_t k = 0; k < resistors; ++k) {
    if (!reached[end_a[k]]) continue;
    const int64_t a = index[end_a[k]], b = index[end_b[k]];
    const double g = conductance[k];
    if (a >= 0) entries.emplace_back(a, a, g);
    if (b >= 0) entries.emplace_back(b, b, g);
    if (a >= 0 && b >= 0) {
      entries.emplace_back(a, b, -g);
      entries.emplace_back(b, a, -g);
    } else if (a >= 0) {
      rhs[a] += g * voltage[end_b[k]];
    } else if (b >= 0) {
      rhs[b] += g * voltage[end_a[k]];
    }
  }
  Eigen::SparseMatrix<double> matrix(free_count, free_count);
  matrix.setFromTriplets(entries.begin(), entries.end());
  entries.clear();
  entries.shrink_to_fit();

  // Factor and solve
  Eigen::SimplicialLDLT<Eigen::SparseMatrix<double>> solver;
  solver.compute(matrix);
  if (solver.info() != Eigen::Success) {
    std::fprintf(stderr, "grid_solve: the factorization failed; a part of the grid has no source\n");
    return 1;
  }
  Eigen::VectorXd solution = solver.solve(rhs);
  if (solver.info() != Eigen::Success) {
    std::fprintf(stderr, "grid_solve: the solve failed\n");
    return 1;
  }
  const double residual = (matrix * solution - rhs).norm() / rhs.norm();
  std::printf("grid_solve: %lld nodes, %lld fixed, %lld unconnected, %lld resistors, relative residual %.3g\n",
              (long long)nodes, (long long)sources, (long long)isolated, (long long)resistors, residual);
  for (int64_t n = 0; n < nodes; ++n)
    if (index[n] >= 0) voltage[n] = solution[index[n]];

  std::FILE *out = std::fopen(argv[2], "wb");
  if (!out || std::fwrite(voltage.data(), 8, nodes, out) != (size_t)nodes || std::fclose(out) != 0) {
    std::perror(argv[2]);
    return 2;
  }
  return residual < 1e-6 ? 0 : 1;
}
